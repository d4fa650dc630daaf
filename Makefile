# Grand-product unit build

SHELL := /bin/bash
comma := ,
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# Design: the unit, or the derivative with one deep SRAM a lane
# The derivative builds from the same sources into a folder of its own, with its own design file and settings.
DESIGN ?= pgu
ifeq ($(DESIGN),pgu)
DESIGN_FILE := design.json
DESIGN_BUILD := build
DESIGN_SETTINGS :=
DESIGN_FLOORPLAN :=
DESIGN_SUFFIX :=
else ifeq ($(DESIGN),pgu_deep)
DESIGN_FILE := design_deep.json
DESIGN_BUILD := build/deep
DESIGN_SETTINGS := flow/settings_deep.tcl
DESIGN_FLOORPLAN := flow/floorplan_deep.tcl
DESIGN_SUFFIX := _deep
else
$(error unknown design $(DESIGN); give pgu or pgu_deep)
endif
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
design_field = $(shell python3 -c 'import json, sys; d = json.load(open("$(DESIGN_FILE)")); $(1)')

LANES ?= 4
PERIOD_PS ?= 666
THREADS ?= 8
FLOW_DIR ?= $(DESIGN_BUILD)/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(call design_field,print(" ".join(d["files"])))
RTL_DEFINES := $(call design_field,print(" ".join(k + "=" + v for k, v in d.get("defines"$(comma) {}).items())))
SRAM_MACRO := $(call design_field,print(d["macros"][0]))
FUNC_SDC := constraints/pgu_func.sdc
export DESIGN DESIGN_FILE FLOW_DIR PLATFORM_DIR THREADS LANES PERIOD_PS RTL_FILES RTL_DEFINES SRAM_MACRO
export SDC_FILE := $(FUNC_SDC)

include scripts/checks.mk

# Stage keys
# Each stage is keyed on the content of its inputs and on the key of the stage before it,
# so a stage reruns when and only when something that it reads has changed.
key = $(firstword $(shell (echo $(1) $(DESIGN) $(LANES) $(PERIOD_PS); cat $(2)) | sha256sum))
SETUP_FILES := flow/settings.tcl flow/setup.tcl $(FUNC_SDC) $(DESIGN_SETTINGS)
SYNTH_KEY := $(call key,,$(RTL_FILES) $(DESIGN_FILE) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),$(SETUP_FILES) flow/floorplan.tcl $(DESIGN_FLOORPLAN) flow/spares.tcl flow/pin_plan.csv flow/pdn.tcl)
SCAN_SWAP_KEY := $(call key,$(FLOORPLAN_KEY),flow/scan_swap.tcl)
GLOBAL_PLACE_KEY := $(call key,$(SCAN_SWAP_KEY),flow/global_place.tcl flow/scan_stitch.tcl scripts/unit_sizes.py)
DETAIL_PLACE_KEY := $(call key,$(GLOBAL_PLACE_KEY),flow/detail_place.tcl flow/report_place.tcl)
CTS_KEY := $(call key,$(DETAIL_PLACE_KEY),flow/cts.tcl flow/report_clock.tcl)
GLOBAL_ROUTE_KEY := $(call key,$(CTS_KEY),flow/global_route.tcl flow/report_congestion.tcl)
DETAIL_ROUTE_KEY := $(call key,$(GLOBAL_ROUTE_KEY),flow/detail_route.tcl tools/hooks/detail_route.tcl)
ECO_ROUTE_KEY := $(call key,$(DETAIL_ROUTE_KEY),flow/eco_route.tcl)

STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
stamp = $(STAMPS)/$(1)-$($(2))

# Run one layout stage and keep its stamp
define run_stage
@mkdir -p $(STAMPS) $(LOGS)
@echo "stage $(1): started"
@rm -f $(STAMPS)/$(1)-*
@start=$$SECONDS; $(call pnr_run,flow/$(1).tcl) > $(LOGS)/$(1).log 2>&1 \
  || { tail -20 $(LOGS)/$(1).log; echo "stage $(1): failed, see $(LOGS)/$(1).log"; exit 1; }; \
  echo "stage $(1): done in $$((SECONDS - start)) s"
@touch $@
endef

.PHONY: pin_plan synth floorplan scan_swap global_place detail_place place cts global_route detail_route eco_route route gds image picture unit_sizes test_unit_sizes check_floorplan check_spares test_check_floorplan spare_map early clean_flow

# Write the pin plan from the ports, the settings and the tracks
pin_plan:
	python3 scripts/pin_plan.py

# SRAM scales of both SDCs against the kit's cell libraries, the check on an optimistic row, and both SDCs read
# with no SRAM loaded, where they must stop
.PHONY: check_sram_scale test_sram_scale
check_sram_scale:
	python3 scripts/sram_scale.py --check constraints/pgu_func.sdc constraints/pgu_shift.sdc

test_sram_scale:
	tests/sram_scale/bad_table.sh
	tests/sram_scale/no_sram.sh

synth: $(call stamp,synth,SYNTH_KEY)
floorplan: $(call stamp,floorplan,FLOORPLAN_KEY)
scan_swap: $(call stamp,scan_swap,SCAN_SWAP_KEY)
global_place: $(call stamp,global_place,GLOBAL_PLACE_KEY)
detail_place: $(call stamp,detail_place,DETAIL_PLACE_KEY)
place: detail_place
cts: $(call stamp,cts,CTS_KEY)
global_route: $(call stamp,global_route,GLOBAL_ROUTE_KEY)
detail_route: $(call stamp,detail_route,DETAIL_ROUTE_KEY)
route: eco_route
eco_route: $(call stamp,eco_route,ECO_ROUTE_KEY)

$(call stamp,synth,SYNTH_KEY):
	@mkdir -p $(STAMPS) $(LOGS)
	@echo "stage synth: started, LANES = $(LANES), PERIOD_PS = $(PERIOD_PS)"
	@rm -f $(STAMPS)/synth-*
	@start=$$SECONDS; $(synth_run) > $(LOGS)/synth.log 2>&1 \
	  || { tail -20 $(LOGS)/synth.log; echo "stage synth: failed, see $(LOGS)/synth.log"; exit 1; }; \
	  echo "stage synth: done in $$((SECONDS - start)) s"; cat $(FLOW_DIR)/synth_counts.txt
	@touch $@

$(call stamp,floorplan,FLOORPLAN_KEY): $(call stamp,synth,SYNTH_KEY)
	$(call run_stage,floorplan)

$(call stamp,scan_swap,SCAN_SWAP_KEY): $(call stamp,floorplan,FLOORPLAN_KEY)
	$(call run_stage,scan_swap)

$(call stamp,global_place,GLOBAL_PLACE_KEY): $(call stamp,scan_swap,SCAN_SWAP_KEY)
	$(call run_stage,global_place)

$(call stamp,detail_place,DETAIL_PLACE_KEY): $(call stamp,global_place,GLOBAL_PLACE_KEY)
	$(call run_stage,detail_place)
	@grep "detail place:" $(LOGS)/detail_place.log

$(call stamp,cts,CTS_KEY): $(call stamp,detail_place,DETAIL_PLACE_KEY)
	$(call run_stage,cts)
	@grep "cts:" $(LOGS)/cts.log

$(call stamp,global_route,GLOBAL_ROUTE_KEY): $(call stamp,cts,CTS_KEY)
	$(call run_stage,global_route)
	@grep "global route:" $(LOGS)/global_route.log

$(call stamp,detail_route,DETAIL_ROUTE_KEY): $(call stamp,global_route,GLOBAL_ROUTE_KEY)
	$(call run_stage,detail_route)
	@grep "detail route:" $(LOGS)/detail_route.log

# Reroute the nets that the router left markers on
$(call stamp,eco_route,ECO_ROUTE_KEY): $(call stamp,detail_route,DETAIL_ROUTE_KEY)
	$(call run_stage,eco_route)
	@grep "eco route:" $(LOGS)/eco_route.log

# Merge the cells' drawings into the routed layout
gds: $(FLOW_DIR)/pgu.gds

$(FLOW_DIR)/pgu.gds: $(call stamp,eco_route,ECO_ROUTE_KEY) flow/gds_merge.py
	@echo "stage gds: started"
	klayout -zz -r flow/gds_merge.py > $(LOGS)/gds.log 2>&1 || { tail $(LOGS)/gds.log; exit 1; }
	@grep "gds merge:" $(LOGS)/gds.log

# Metal-only ECO on the frozen layout
# After a release the sources and flow stay frozen, so the flow rebuilds the released routed layout, which
# ECO_BASE_DIR holds and whose DEF must match ECO_BASE_HASH. A change is a patch in eco/, applied to a copy of
# the sources (make eco ECO_PATCH=eco/NAME.patch). The copy is synthesized, and the changed cones are mapped onto
# the spare cells and wired into the routed layout. A base other than the flow's own folder must hold synth.v,
# eco_route.def and eco_route.odb, and an empty ECO_BASE_HASH takes its DEF unchecked.
ECO_PATCH ?=
ECO_BASE_DIR ?= $(FLOW_DIR)
ECO_BASE_HASH ?= eco/base_def.sha256
ECO_DIR ?= build/eco
ECO_UNIT ?= egress
ECO_SOURCE := $(ECO_DIR)/source
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_LIBS := "$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*" "$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib"
ECO_SPARE_MASTERS = $(shell tclsh <<< 'source flow/settings.tcl; foreach {m n} $$spare_cells {if {![string match SDF* $$m] && ![string match ICG* $$m]} {puts $$m}}')
ECO_SOURCE_FILES := $(shell find rtl tb model tests scripts tools constraints -type f | sort) design.json $(wildcard $(ECO_PATCH))
ECO_SOURCE_KEY := $(call key,$(ECO_PATCH),$(ECO_SOURCE_FILES))
ECO_SYNTH_KEY := $(call key,$(ECO_SOURCE_KEY),$(FUNC_SDC) tools/synth.tcl tools/tools.mk)
ECO_CONE_KEY := $(call key,$(ECO_SYNTH_KEY) $(ECO_BASE_DIR) $(SYNTH_KEY),scripts/eco_patch.py tools/eco_map.tcl flow/settings.tcl)
ECO_PATCH_KEY := $(call key,$(ECO_CONE_KEY) $(ECO_ROUTE_KEY) $(ECO_UNIT),scripts/eco_patch.py)
ECO_SPARE_KEY := $(call key,$(ECO_PATCH_KEY),flow/eco_spare.tcl $(SETUP_FILES))
ECO_STAMPS := $(ECO_DIR)/stamps

# Build the base when it is the flow's own folder
ECO_BASE_SYNTH := $(if $(filter $(FLOW_DIR),$(ECO_BASE_DIR)),$(call stamp,synth,SYNTH_KEY))
ECO_BASE_ROUTED := $(if $(filter $(FLOW_DIR),$(ECO_BASE_DIR)),$(call stamp,eco_route,ECO_ROUTE_KEY))

.PHONY: eco eco_source eco_synth eco_cone eco_patch eco_spare eco_gds base_check signoff_eco

# Stop before any work when no patch is given
ECO_GOALS := eco eco_source eco_synth eco_cone eco_patch eco_spare eco_gds spare_map check_eco_spares test_eco_spares signoff_eco
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_PATCH)),)
$(error no ECO patch given; run make $(filter $(ECO_GOALS),$(MAKECMDGOALS)) ECO_PATCH=eco/NAME.patch)
endif
endif

eco: eco_spare eco_gds base_check
eco_source: $(ECO_STAMPS)/source-$(ECO_SOURCE_KEY)
eco_synth: $(ECO_STAMPS)/synth-$(ECO_SYNTH_KEY)
eco_cone: $(ECO_STAMPS)/cone-$(ECO_CONE_KEY)
eco_patch: $(ECO_STAMPS)/patch-$(ECO_PATCH_KEY)
eco_spare: $(ECO_STAMPS)/eco_spare-$(ECO_SPARE_KEY)
eco_gds: $(ECO_FLOW_DIR)/pgu.gds

# Hold the base's routed DEF to the released layout's hash
base_check: $(ECO_BASE_ROUTED)
	@[ -s $(ECO_BASE_DIR)/eco_route.def ] || { echo "base check: FAIL, no routed DEF in $(ECO_BASE_DIR)"; exit 1; }
	@if [ -z "$(ECO_BASE_HASH)" ]; then echo "base check: no hash given, $(ECO_BASE_DIR)/eco_route.def is taken unchecked"; exit 0; fi; \
	  [ -s "$(ECO_BASE_HASH)" ] || { echo "base check: FAIL, no hash file $(ECO_BASE_HASH)"; exit 1; }; \
	  expected=$$(cut -d' ' -f1 $(ECO_BASE_HASH)); label=$$(cut -d' ' -f3- $(ECO_BASE_HASH)); \
	  actual=$$(sha256sum $(ECO_BASE_DIR)/eco_route.def | cut -d' ' -f1); \
	  if [ "$$expected" = "$$actual" ]; then echo "base check: PASS, $(ECO_BASE_DIR)/eco_route.def is $$label ($$actual)"; \
	  else echo "base check: FAIL, $(ECO_BASE_DIR)/eco_route.def is $$actual, $$label is $$expected ($(ECO_BASE_HASH))"; exit 1; fi

# Copy the sources and apply the patch
# The patch is tried first, so that a patch that fails halfway leaves no copy behind.
$(ECO_STAMPS)/source-$(ECO_SOURCE_KEY): $(ECO_SOURCE_FILES)
	@[ -f "$(ECO_PATCH)" ] || { echo "eco source: FAIL, no patch $(ECO_PATCH)"; exit 1; }
	@echo "eco source: copying the sources to $(ECO_SOURCE) and applying $(ECO_PATCH)"
	@rm -rf $(ECO_SOURCE) $(ECO_STAMPS)/source-*
	@mkdir -p $(ECO_SOURCE) $(ECO_STAMPS)
	@tar -cf - $$(find rtl tb model tests scripts tools constraints -type f) design.json | tar -xf - -C $(ECO_SOURCE)
	@patch -p1 -s -N -t --dry-run -d $(ECO_SOURCE) < $(ECO_PATCH) > $(ECO_DIR)/patch_apply.log 2>&1 \
	  || { cat $(ECO_DIR)/patch_apply.log; echo "eco source: FAIL, $(ECO_PATCH) does not apply to the sources"; exit 1; }
	@patch -p1 -s -N -t -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH)
	@echo "eco source: applied $(ECO_PATCH)"
	@python3 -c 'import json, sys; d = json.load(open("design.json")); p = sys.argv[1] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["bench"]["data"] = [p + f for f in d["bench"]["data"]]; d["model"] = p + d["model"]; \
	  d["bench"]["plusargs"] = [a + " +case_dir=" + p + "tests/cases" if a == "+test=cases" else a for a in d["bench"]["plusargs"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_SOURCE) $(ECO_DIR)/design.json
	@touch $@

# Synthesize the patched RTL as the frozen RTL was
$(ECO_STAMPS)/synth-$(ECO_SYNTH_KEY): $(ECO_STAMPS)/source-$(ECO_SOURCE_KEY)
	@mkdir -p $(ECO_SYNTH_DIR) $(ECO_STAMPS)
	@echo "eco synth: started"
	@rm -f $(ECO_STAMPS)/synth-*
	@start=$$SECONDS; FLOW_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(synth_run) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; echo "eco synth: failed, see $(ECO_SYNTH_DIR)/synth.log"; exit 1; }; \
	  echo "eco synth: done in $$((SECONDS - start)) s"
	@cat $(ECO_SYNTH_DIR)/synth_counts.txt
	@touch $@

# Find the changed cones and map them onto the spare masters
$(ECO_STAMPS)/cone-$(ECO_CONE_KEY): $(ECO_STAMPS)/synth-$(ECO_SYNTH_KEY) $(ECO_BASE_SYNTH)
	@[ -s $(ECO_BASE_DIR)/synth.v ] || { echo "eco cone: FAIL, no synthesized netlist in $(ECO_BASE_DIR)"; exit 1; }
	@rm -f $(ECO_STAMPS)/cone-*
	python3 scripts/eco_patch.py diff $(ECO_BASE_DIR)/synth.v $(ECO_SYNTH_DIR)/synth.v --libs $(ECO_LIBS) \
	  --cone $(ECO_DIR)/cone.v --info $(ECO_DIR)/cone.json
	@ECO_SPARE_MASTERS="$(ECO_SPARE_MASTERS)" ECO_CONE=$(ECO_DIR)/cone.v ECO_MAPPED=$(ECO_DIR)/cone_mapped.v \
	  $(eco_map_run) > $(ECO_DIR)/map.log 2>&1 || { tail $(ECO_DIR)/map.log; echo "eco cone: mapping failed, see $(ECO_DIR)/map.log"; exit 1; }
	@echo "eco cone: mapped onto the spare masters in $(ECO_DIR)/cone_mapped.v"
	@touch $@

# Bind the mapped cells and new registers to free spares of the base
$(ECO_STAMPS)/patch-$(ECO_PATCH_KEY): $(ECO_STAMPS)/cone-$(ECO_CONE_KEY) $(ECO_BASE_ROUTED) | base_check
	@rm -f $(ECO_STAMPS)/patch-*
	python3 scripts/eco_patch.py bind $(ECO_DIR)/cone_mapped.v --libs $(ECO_LIBS) --info $(ECO_DIR)/cone.json \
	  --def $(ECO_BASE_DIR)/eco_route.def --unit $(ECO_UNIT) --patch $(ECO_DIR)/patch.txt
	@touch $@

# Wire the patch into the routed layout and route the touched nets
$(ECO_STAMPS)/eco_spare-$(ECO_SPARE_KEY): $(ECO_STAMPS)/patch-$(ECO_PATCH_KEY)
	@mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_STAMPS)
	@echo "stage eco_spare: started"
	@rm -f $(ECO_STAMPS)/eco_spare-*
	@start=$$SECONDS; FLOW_DIR=$(ECO_FLOW_DIR) ECO_BASE_DIR=$(ECO_BASE_DIR) ECO_PATCH_FILE=$(ECO_DIR)/patch.txt \
	  $(call pnr_run,flow/eco_spare.tcl) > $(ECO_FLOW_DIR)/logs/eco_spare.log 2>&1 \
	  || { tail -20 $(ECO_FLOW_DIR)/logs/eco_spare.log; echo "stage eco_spare: failed, see $(ECO_FLOW_DIR)/logs/eco_spare.log"; exit 1; }; \
	  echo "stage eco_spare: done in $$((SECONDS - start)) s"
	@grep "eco spare: .*\(joins\|renamed\|nets to\|violations\|slack\|tns\)" $(ECO_FLOW_DIR)/logs/eco_spare.log | cut -c1-200
	@touch $@

$(ECO_FLOW_DIR)/pgu.gds: $(ECO_STAMPS)/eco_spare-$(ECO_SPARE_KEY) flow/gds_merge.py
	@echo "stage eco gds: started"
	FLOW_DIR=$(ECO_FLOW_DIR) GDS_STAGE=eco_spare klayout -zz -r flow/gds_merge.py > $(ECO_FLOW_DIR)/logs/gds.log 2>&1 \
	  || { tail $(ECO_FLOW_DIR)/logs/gds.log; exit 1; }
	@grep "gds merge:" $(ECO_FLOW_DIR)/logs/gds.log

# Spare cell map of the ECO layout, with the spares that the patch used and what each became
spare_map: eco_spare
	python3 scripts/spare_map.py $(ECO_FLOW_DIR)/eco_spare.def --used $(ECO_DIR)/patch.txt --base $(ECO_BASE_DIR)/eco_route.def \
	  --map doc/spare_map.csv

# Free and used spares of the ECO layout against its patch, and the check on seven bad copies
.PHONY: check_eco_spares test_eco_spares test_eco
check_eco_spares: eco_spare
	python3 scripts/spare_map.py $(ECO_FLOW_DIR)/eco_spare.def --used $(ECO_DIR)/patch.txt --base $(ECO_BASE_DIR)/eco_route.def

test_eco_spares: eco_spare
	ECO_DIR=$(ECO_DIR) tests/floorplan/bad_used_spares.sh $(ECO_FLOW_DIR)/eco_spare.def $(ECO_DIR)/patch.txt $(ECO_BASE_DIR)/eco_route.def

# Sign-off of the ECO layout with its frozen table and goals
signoff_eco: eco
	signoff run signoff/pgu_eco.toml -D eco=$(ECO_DIR) -D base=$(ECO_BASE_DIR) -j $(SIGNOFF_JOBS) --out build/signoff/eco

# ECO steps up to the spare mapping on a test patch, on the tree's own netlist, and the refusals of a patch
# that does not apply and of a new register that no spare can stand for
ECO_TEST_DIR ?= build/eco_test

test_eco: synth
	ECO_TEST_DIR=$(ECO_TEST_DIR) ECO_SPARE_MASTERS="$(ECO_SPARE_MASTERS)" tests/eco/run.sh

# Layout pictures, placed and routed
image: runs/layout_placed$(DESIGN_SUFFIX).png runs/layout_routed$(DESIGN_SUFFIX).png

runs/layout_placed$(DESIGN_SUFFIX).png: $(call stamp,detail_place,DETAIL_PLACE_KEY) flow/image.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/detail_place.def IMAGE_WIRES=false IMAGE_DENSITY=true IMAGE_FILE=$@ \
	  openroad -exit -no_init flow/image.tcl > $(LOGS)/image_placed.log 2>&1

runs/layout_routed$(DESIGN_SUFFIX).png: $(call stamp,eco_route,ECO_ROUTE_KEY) flow/image.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/eco_route.def IMAGE_WIRES=true IMAGE_DENSITY=false IMAGE_FILE=$@ \
	  openroad -exit -no_init flow/image.tcl > $(LOGS)/image_routed.log 2>&1

# Routed layout with the cells coloured by unit
picture: runs/layout_units$(DESIGN_SUFFIX).png

runs/layout_units$(DESIGN_SUFFIX).png: $(call stamp,eco_route,ECO_ROUTE_KEY) scripts/unit_sizes.py flow/image_units.py
	@mkdir -p runs $(LOGS)
	python3 scripts/unit_sizes.py $(FLOW_DIR)/eco_route.def --map $(FLOW_DIR)/units.map > $(LOGS)/unit_sizes_routed.log \
	  || { tail $(LOGS)/unit_sizes_routed.log; exit 1; }
	IMAGE_DEF=$(FLOW_DIR)/eco_route.def IMAGE_MAP=$(FLOW_DIR)/units.map IMAGE_FILE=$@ klayout -zz -r flow/image_units.py > $(LOGS)/image_units.log 2>&1 \
	  || { tail $(LOGS)/image_units.log; exit 1; }
	@cat $(LOGS)/image_units.log

# Cells, registers and area by unit, synthesized and placed
unit_sizes: eco_route
	python3 scripts/unit_sizes.py $(FLOW_DIR)/synth.v
	python3 scripts/unit_sizes.py $(FLOW_DIR)/eco_route.def

test_unit_sizes: synth
	tests/unit_sizes/bad_netlist.sh $(FLOW_DIR)/synth.v

# Pin plan, floorplan, scan and spare check on the placed design, and their tests on a 5.79:1 die, a turned SRAM,
# a loose scan_out gate, pins off the plan, a plan edited by hand and a missing spare group
check_floorplan: check_spares
	python3 scripts/pin_plan.py --check
	CHECK_DEF=$(FLOW_DIR)/detail_place.def openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep "^check_floorplan"

check_spares: $(call stamp,detail_place,DETAIL_PLACE_KEY)
	python3 scripts/spare_map.py $(FLOW_DIR)/detail_place.def

test_check_floorplan: $(call stamp,detail_place,DETAIL_PLACE_KEY)
	tests/floorplan/bad_aspect.sh $(FLOW_DIR)/detail_place.def
	tests/floorplan/bad_orientation.sh $(FLOW_DIR)/detail_place.def
	tests/floorplan/bad_scan_gate.sh $(FLOW_DIR)/detail_place.def
	tests/floorplan/bad_pins.sh $(FLOW_DIR)/detail_place.def
	tests/floorplan/bad_plan.sh
	tests/floorplan/bad_spares.sh $(FLOW_DIR)/detail_place.def

# Constraints and taps of the placed design, by sign-off's early run
early: $(call stamp,detail_place,DETAIL_PLACE_KEY)
	signoff run $(SIGNOFF_CONFIG) -D period=$(PERIOD_PS) --early $(FLOW_DIR)/detail_place.def

clean_flow:
	rm -rf $(STAMPS) $(LOGS) $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v $(FLOW_DIR)/*.gds $(FLOW_DIR)/reports

# Continuous integration
SIGNOFF_THREADS ?= 8

.PHONY: test test_model test_units test_lanes test_word_groups test_function test_flow

test: check_sram_scale test_sram_scale test_sram_model test_sram_model_bad test_model test_units test_port_reset \
  test_throughput test_lanes test_word_groups test_trace test_eco test_function test_flow test_deep

# The derivative's bench at every lane count, its port traces, its function checks and its flow
# The folders and file lists that this make exports for pgu are dropped, so that the derivative sets its own.
.PHONY: test_deep
test_deep:
	env -u FLOW_DIR -u RTL_FILES -u VIEW_DIR -u SIGNOFF_DIR \
	  $(MAKE) --no-print-directory DESIGN=pgu_deep test_port_reset test_throughput test_lanes test_trace test_function test_flow

# Model against the hand-worked and generated cases
test_model:
	python3 tests/model/test_model.py

# Unit tests of the multiplier, scan unit, lane and ports
test_units:
	tests/unit/arith/run.sh
	tests/unit/lane/run.sh
	tests/unit/ports/run.sh

# Ports closed from the first edge of a reset, and full rate with beats between the tuples of a product
.PHONY: test_port_reset test_throughput test_port_faults_old throughput_sweep

test_port_reset:
	tests/port_reset/run.sh

test_throughput:
	tests/throughput/run.sh

# The same tests and the ports unit test on release 1.5's RTL, where each must fail; outside CI, since they read
# that commit from the history
test_port_faults_old:
	tests/unit/ports/old_rtl.sh
	tests/port_reset/old_rtl.sh
	tests/throughput/old_rtl.sh

# Cycles per tuple against the beats between tuples at 2 to 5 lanes, for the interface specification's figure
throughput_sweep:
	tests/throughput/sweep.sh

# Testbench runs at the other lane counts, four at once
BENCH_LANES ?= 2 3 5
BENCH_JOBS ?= 4

test_lanes:
	BENCH_JOBS=$(BENCH_JOBS) tests/lanes/run.sh $(BENCH_LANES)

# Resets aimed at the word groups on the tuple bus, on the RTL
test_word_groups:
	tests/reset/word_groups.sh
	LANES=5 tests/reset/word_groups.sh

# SRAM models against the kit's views, and the same check on planted faults
.PHONY: test_sram_model test_sram_model_bad

test_sram_model:
	tests/sram_model/run.sh

test_sram_model_bad:
	tests/sram_model/bad_model.sh

# Ports against release 1.3's traces, and the check on a one-cycle change
.PHONY: test_trace test_trace_bad

test_trace:
	tests/trace/run.sh

test_trace_bad:
	tests/trace/bad_cycle.sh

# Sign-off's function checks on the RTL and testbench
test_function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/function$(DESIGN_SUFFIX)

# Layout flow at full size and the checks on its results
test_flow: eco_route gds check_floorplan test_check_floorplan early
	python3 scripts/flow_gate.py $(FLOW_DIR)/reports signoff/pending eco_route
	tests/flow_gate/negative_slack.sh
	$(MAKE) --no-print-directory equiv vt_share path_group_report

# Full sign-off from a clean build: the layout, the command's every check and the project's own checks
# The whole run holds about 36 GB at three jobs, so it takes fewer than the function checks. It records its
# figures in runs/signoff.csv, which is then committed.
SIGNOFF_JOBS ?= 3

.PHONY: signoff own_checks

# The unit's routed DEF must be run closure-6's byte for byte. The derivative's power and IR drop are the project's
# own, since sign-off's power and ir checks cannot run on it (signoff/pending).
SIGNOFF_BASE_CHECK := $(if $(filter pgu,$(DESIGN)),base_check)
SIGNOFF_OWN_POWER := $(if $(filter pgu_deep,$(DESIGN)),ir_drop test_ir_drop)

signoff: gds $(SIGNOFF_BASE_CHECK) own_checks
	signoff run $(SIGNOFF_CONFIG) -D period=$(PERIOD_PS) -j $(SIGNOFF_JOBS) --record
	$(MAKE) power_breakdown test_power_breakdown $(SIGNOFF_OWN_POWER) drc_full test_drc_full

own_checks: gds check_floorplan test_check_floorplan
	tests/reset/run.sh $(FLOW_DIR)/eco_route.v
	tests/stall/run.sh
	tests/stall/run.sh $(FLOW_DIR)/eco_route.v
	tests/reset/word_groups.sh $(FLOW_DIR)/eco_route.v
	$(MAKE) --no-print-directory checks test_checks

# Hand-off views, one corner a session
VIEW_DIR ?= $(DESIGN_BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_REFERENCE := flow/abstract_1.3.lef

# The derivative's abstract keeps the reference's height and pins, its east pins moved to its own width
VIEW_WIDTH := $(shell DESIGN=$(DESIGN) tclsh <<< 'source flow/settings.tcl; puts [format %.3f [expr {$$core_sites * $$site_width + 2 * $$core_margin_x}]]')
VIEW_WIDTH_OPTION := $(if $(filter pgu,$(DESIGN)),,--width $(VIEW_WIDTH))
export VIEW_DIR

.PHONY: views test_views

# The abstract must equal release 1.3's outside its obstructions. The obstructions are drawn from the routed
# shapes, so a new layout may change them.
views: gds
	@mkdir -p $(VIEW_DIR) $(LOGS)
	@for corner in $(VIEW_CORNERS); do \
	  echo "views $$corner: started"; start=$$SECONDS; \
	  VIEW_STAGE=eco_route VIEW_CORNER=$$corner $(call pnr_run,flow/views.tcl) > $(LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$$corner.log; echo "views $$corner: failed, see $(LOGS)/views_$$corner.log"; exit 1; }; \
	  echo "views $$corner: done in $$((SECONDS - start)) s"; \
	done
	cp $(FLOW_DIR)/pgu.gds $(VIEW_DIR)/$(DESIGN).gds
	scripts/view_sdc.sh $(FLOW_DIR)/eco_route.def
	VIEW_DEF=$(FLOW_DIR)/eco_route.def VIEW_LEF=$(VIEW_DIR)/$(DESIGN).lef \
	  openroad -exit -no_init -threads 1 scripts/check_views.tcl 2>&1 | grep "^check_views"
	python3 scripts/lef_compare.py check $(VIEW_DIR)/$(DESIGN).lef --reference $(VIEW_REFERENCE) $(VIEW_WIDTH_OPTION)
	$(MAKE) --no-print-directory test_views
	scripts/view_summary.sh $(VIEW_DIR)

# Readbacks of bad copies of the SDC (a missing port, hold delays of the wrong corner, a derate above 2 on every
# cell), the abstract check on a pin off the plan and the abstract comparison on a moved pin
test_views:
	tests/views/bad_sdc.sh
	tests/views/bad_corner.sh
	tests/views/bad_derate.sh
	tests/views/bad_pins.sh $(FLOW_DIR)/eco_route.def
	LEF_WIDTH="$(VIEW_WIDTH_OPTION)" tests/views/bad_lef.sh $(VIEW_DIR)/$(DESIGN).lef $(VIEW_REFERENCE)
