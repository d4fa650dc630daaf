# Project checks on the last layout

CHECK_STAGE ?= eco_route
CHECK_THREADS ?= 4
CHECK_DIR := $(DESIGN_BUILD)/checks
CHECK_DEF = $(FLOW_DIR)/$(CHECK_STAGE).def
CHECK_TIMEOUT := timeout 3600
export CHECK_THREADS

# Read the SPEF of the checked stage where the flow writes one
check_spef = $$(f=$(FLOW_DIR)/$(CHECK_STAGE).spef; [ -f $$f ] && echo $$f)

.PHONY: checks equiv vt_share path_group_report sram_paths clock_report scan_enable scan_flush hold_kinds test_checks drc_full \
  test_drc_full

checks: equiv vt_share path_group_report sram_paths clock_report scan_enable scan_flush hold_kinds

# Equivalence of the last netlist to the RTL, scan_en held at 0
equiv: $(CHECK_STAGE)
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh $(CHECK_DEF) $(CHECK_DIR)/equiv

# SLVT share of the placed cells
vt_share: $(CHECK_STAGE)
	tclsh scripts/vt_share.tcl $(CHECK_DEF)

# Worst slack of the enable and broadcast group at SS and FF
path_group_report: $(CHECK_STAGE)
	@mkdir -p $(CHECK_DIR)
	@echo "path_group_report: openroad scripts/path_group_report.tcl on $(CHECK_DEF)"
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(check_spef) CHECK_LOG_DIR=$(CHECK_DIR) $(CHECK_TIMEOUT) \
	  openroad -exit -no_init -threads $(CHECK_THREADS) scripts/path_group_report.tcl > $(CHECK_DIR)/path_group_report.log 2>&1; \
	  status=$$?; grep "^path_group_report:" $(CHECK_DIR)/path_group_report.log; \
	  [ $$status -eq 0 ] || { echo "path_group_report: FAIL, openroad ended with $$status"; exit 1; }

# Worst setup slack of the SRAM paths at SS and worst hold slack at FF, each corner in a session of its own
# The corners read the wires that the path-group report extracted, where the flow wrote no SPEF.
sram_paths: path_group_report
	@spef=$(check_spef); spef=$${spef:-$(CHECK_DIR)/path_group_report.spef}; status=0; \
	  : > $(CHECK_DIR)/sram_paths.log; \
	  for corner in SS FF; do \
	    echo "sram_paths: openroad scripts/sram_paths.tcl at $$corner on $(CHECK_DEF)"; \
	    SIGNOFF_CORNER=$$corner CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$$spef $(CHECK_TIMEOUT) \
	      openroad -exit -no_init -threads $(CHECK_THREADS) scripts/sram_paths.tcl >> $(CHECK_DIR)/sram_paths.log 2>&1 \
	      || status=1; \
	  done; \
	  grep "^sram_paths:" $(CHECK_DIR)/sram_paths.log; \
	  [ $$status -eq 0 ] || { echo "sram_paths: FAIL, see $(CHECK_DIR)/sram_paths.log"; exit 1; }

# Skew, insertion delay and port registers at SS, TT and FF
# The corners read the wires that the path-group report extracted, where the flow wrote no SPEF.
clock_report: path_group_report
	spef=$(check_spef); CHECK_SPEF=$${spef:-$(CHECK_DIR)/path_group_report.spef} CHECK_LOG_DIR=$(CHECK_DIR)/clock_report \
	  scripts/clock_report.sh $(CHECK_DEF)

# Time from scan_en to every scan flop, clock gate and scan output at SS, TT and FF, each corner in a session of
# its own
# The corners read the wires that the path-group report extracted, where the flow wrote no SPEF.
scan_enable: path_group_report
	@spef=$(check_spef); spef=$${spef:-$(CHECK_DIR)/path_group_report.spef}; status=0; \
	  for corner in SS TT FF; do \
	    echo "scan_enable: openroad scripts/scan_enable.tcl at $$corner on $(CHECK_DEF)"; \
	    SIGNOFF_CORNER=$$corner CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$$spef $(CHECK_TIMEOUT) \
	      openroad -exit -no_init -threads $(CHECK_THREADS) scripts/scan_enable.tcl > $(CHECK_DIR)/scan_enable_$$corner.log 2>&1 \
	      || status=1; \
	    grep "^scan_enable: $$corner " $(CHECK_DIR)/scan_enable_$$corner.log | grep -v " timing the \| on $(CHECK_DEF) with "; \
	    grep -q "^scan_enable: $$corner PASS" $(CHECK_DIR)/scan_enable_$$corner.log || status=1; \
	  done; \
	  [ $$status -eq 0 ] || { echo "scan_enable: FAIL, see $(CHECK_DIR)/scan_enable_*.log"; exit 1; }

# Scan shift through every chain
scan_flush: $(CHECK_STAGE)
	SCAN_SIM="$(SCAN_SIM)" SCAN_DIR=$(CHECK_DIR)/scan_flush scripts/scan_flush.sh $(CHECK_DEF)

# Hold buffers by kind: scan links, SRAM inputs, paths within one clock gate's subtree or across two, ports
hold_kinds: $(CHECK_STAGE)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/hold_kinds.py $(FLOW_DIR)/$(CHECK_STAGE).v --out $(CHECK_DIR)/hold_kinds.txt

# Each check on a bad copy of the layout or SDC
test_checks: $(CHECK_STAGE)
	tests/faults/vt_share.sh $(CHECK_DEF)
	tests/faults/path_group.sh $(CHECK_DEF)
	CHECK_SPEF=$(CHECK_DIR)/path_group_report.spef tests/faults/sram_paths.sh $(CHECK_DEF)
	CHECK_SPEF=$(CHECK_DIR)/path_group_report.spef tests/faults/scan_enable.sh $(CHECK_DEF)
	tests/faults/clock_report.sh $(CHECK_DEF)
	SCAN_SIM="$(SCAN_SIM)" tests/faults/scan_flush.sh $(CHECK_DEF)
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) tests/faults/equiv_gate.sh $(CHECK_DEF)
	tests/hold/bad_netlist.sh $(FLOW_DIR)/$(CHECK_STAGE).v

# Kit DRC deck over every window of the die, against sign-off's report of the same layout
# It runs after sign-off, whose drc check names the rules that it does not judge. The run's time and peak
# memory go to $(DRC_DIR)/record.txt.
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
DRC_GDS ?= $(FLOW_DIR)/pgu.gds
DRC_DEF ?= $(FLOW_DIR)/eco_route.def
DRC_THREADS ?= 10
DRC_DIR := $(CHECK_DIR)/drc_full
export SIGNOFF_DIR

drc_full: $(DRC_GDS)
	@mkdir -p $(DRC_DIR)
	@/usr/bin/time -v -o $(DRC_DIR)/time.txt python3 scripts/drc_full.py $(DRC_GDS) --signoff $(SIGNOFF_DIR) \
	  --out $(DRC_DIR) --threads $(DRC_THREADS) --flow-home $(FLOW_HOME); \
	  status=$$?; \
	  { echo "drc_full: exit $$status"; grep -E "^(windows run|markers|time):" $(DRC_DIR)/summary.txt; \
	    grep -E "Elapsed \(wall clock\)|Maximum resident set size" $(DRC_DIR)/time.txt | sed 's/^\t*/time -v: /'; \
	  } > $(DRC_DIR)/record.txt; \
	  cat $(DRC_DIR)/record.txt; exit $$status

# DRC check on an M5 wire planted beside a grid strap over an SRAM
test_drc_full: $(DRC_GDS)
	tests/drc/bad_spacing.sh $(DRC_GDS) $(DRC_DEF)

# Power by class and unit from sign-off's power report, and the breakdown on a table with an SRAM missing
.PHONY: power_breakdown test_power_breakdown

power_breakdown:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/power_breakdown.py $(SIGNOFF_DIR) --out $(CHECK_DIR)/power_breakdown.txt

test_power_breakdown:
	POWER_DIR=$(CHECK_DIR)/power tests/power/bad_total.sh $(SIGNOFF_DIR)

# Egress port paths and the first-result flag at SS and FF, on sign-off's extracted wires
.PHONY: egress_paths
egress_paths: $(CHECK_STAGE)
	@status=0; for corner in SS FF; do \
	  SIGNOFF_CORNER=$$corner CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(SIGNOFF_DIR)/parasitics/$$corner.spef $(CHECK_TIMEOUT) \
	    openroad -exit -no_init -threads $(CHECK_THREADS) scripts/egress_paths.tcl > $(CHECK_DIR)/egress_paths_$$corner.log 2>&1 \
	    || status=1; \
	  grep "^egress_paths:" $(CHECK_DIR)/egress_paths_$$corner.log; \
	done; exit $$status

# Setup and hold endpoints within 100 ps by class, each mode and corner in a session of its own, on sign-off's
# extracted wires
CENSUS_DIR ?= $(CHECK_DIR)/census
CENSUS_MODES ?= func shift
CENSUS_CORNERS ?= SS TT FF

.PHONY: timing_census
timing_census: $(CHECK_STAGE)
	@mkdir -p $(CENSUS_DIR)
	@status=0; for mode in $(CENSUS_MODES); do for corner in $(CENSUS_CORNERS); do \
	  echo "timing_census: $$mode $$corner started"; \
	  CENSUS_MODE=$$mode SIGNOFF_CORNER=$$corner CENSUS_DIR=$(CENSUS_DIR) CHECK_DEF=$(CHECK_DEF) \
	    CHECK_SPEF=$(SIGNOFF_DIR)/parasitics/$$corner.spef $(CHECK_TIMEOUT) \
	    openroad -exit -no_init -threads $(CHECK_THREADS) scripts/timing_census.tcl > $(CENSUS_DIR)/$${mode}_$$corner.log 2>&1 \
	    || status=1; \
	  grep "^timing_census:" $(CENSUS_DIR)/$${mode}_$$corner.log | grep -v "started\|on \|groups" | cut -c1-250; \
	done; done; exit $$status

# Static IR drop per rail from sign-off's power table, each SRAM at the estimate of its sign-off configuration
# It runs after sign-off's power check, which writes the table, and stands in for sign-off's ir check where that
# cannot run, as on the derivative.
IR_DIR := $(CHECK_DIR)/ir
IR_MACRO_MW ?= $(shell python3 -c 'import tomllib; power = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")).get("power", {}); \
  macros = power.get("macro_mw") or tomllib.load(open("signoff/pgu.limits.toml", "rb"))["power"]["macro_mw"]; \
  print(" ".join(f"{name}={mw}" for name, mw in macros.items()))')

.PHONY: ir_drop test_ir_drop

ir_drop:
	@mkdir -p $(IR_DIR)
	@echo "ir_drop: openroad scripts/ir_drop.tcl on $(CHECK_DEF) with $(SIGNOFF_DIR)/power/instances.tsv, $(IR_MACRO_MW)"
	@IR_DEF=$(CHECK_DEF) IR_POWER=$(SIGNOFF_DIR)/power/instances.tsv IR_MACRO_MW="$(IR_MACRO_MW)" IR_DIR=$(IR_DIR) \
	  $(CHECK_TIMEOUT) openroad -exit -no_init -threads $(CHECK_THREADS) scripts/ir_drop.tcl > $(IR_DIR)/ir_drop.log 2>&1; \
	  status=$$?; grep "^ir_drop:" $(IR_DIR)/ir_drop.log; \
	  [ $$status -eq 0 ] || { echo "ir_drop: FAIL, openroad ended with $$status"; exit 1; }

# IR drop check on SRAMs at 200 mW each
test_ir_drop:
	IR_DIR=$(IR_DIR) tests/ir/bad_grid.sh $(CHECK_DEF) $(SIGNOFF_DIR)
