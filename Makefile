# Grand-product unit build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include scripts/checks.mk

LANES ?= 4
THREADS ?= 8
FLOW_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/pgu_func.sdc
export FLOW_DIR PLATFORM_DIR THREADS LANES RTL_FILES
export SDC_FILE := $(FUNC_SDC)

# Stage keys
# Each stage is keyed on the content of its inputs and on the key of the stage before it,
# so a stage reruns when and only when something that it reads has changed.
key = $(firstword $(shell (echo $(1) $(LANES); cat $(2)) | sha256sum))
SETUP_FILES := flow/settings.tcl flow/setup.tcl $(FUNC_SDC)
SYNTH_KEY := $(call key,,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),$(SETUP_FILES) flow/floorplan.tcl flow/spares.tcl flow/pin_plan.csv flow/pdn.tcl)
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

# SRAM scales of both SDCs against the kit's cell libraries, and the check on an optimistic row
.PHONY: check_sram_scale test_sram_scale
check_sram_scale:
	python3 scripts/sram_scale.py --check constraints/pgu_func.sdc constraints/pgu_shift.sdc

test_sram_scale:
	tests/sram_scale/bad_table.sh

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
	@echo "stage synth: started, LANES = $(LANES)"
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

# Layout pictures, placed and routed
image: runs/layout_placed.png runs/layout_routed.png

runs/layout_placed.png: $(call stamp,detail_place,DETAIL_PLACE_KEY) flow/image.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/detail_place.def IMAGE_WIRES=false IMAGE_DENSITY=true IMAGE_FILE=$@ \
	  openroad -exit -no_init flow/image.tcl > $(LOGS)/image_placed.log 2>&1

runs/layout_routed.png: $(call stamp,eco_route,ECO_ROUTE_KEY) flow/image.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/eco_route.def IMAGE_WIRES=true IMAGE_DENSITY=false IMAGE_FILE=$@ \
	  openroad -exit -no_init flow/image.tcl > $(LOGS)/image_routed.log 2>&1

# Routed layout with the cells coloured by unit
picture: runs/layout_units.png

runs/layout_units.png: $(call stamp,eco_route,ECO_ROUTE_KEY) scripts/unit_sizes.py flow/image_units.py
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

# Spare cell map of the routed layout, for metal-only changes
spare_map: $(call stamp,eco_route,ECO_ROUTE_KEY)
	python3 scripts/spare_map.py $(FLOW_DIR)/eco_route.def --map doc/spare_map.csv

# Constraints and taps of the placed design, by sign-off's early run
early: $(call stamp,detail_place,DETAIL_PLACE_KEY)
	signoff run signoff/pgu.toml --early $(FLOW_DIR)/detail_place.def

clean_flow:
	rm -rf $(STAMPS) $(LOGS) $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v $(FLOW_DIR)/*.gds $(FLOW_DIR)/reports

# Continuous integration
SIGNOFF_THREADS ?= 8

.PHONY: test test_model test_units test_lanes test_word_groups test_function test_flow

test: check_sram_scale test_sram_scale test_model test_units test_lanes test_word_groups test_function test_flow

# Model against the hand-worked and generated cases
test_model:
	python3 tests/model/test_model.py

# Unit tests of the multiplier, scan unit, lane and ports
test_units:
	tests/unit/arith/run.sh
	tests/unit/lane/run.sh
	tests/unit/ports/run.sh

# Testbench runs at the other lane counts, four at once
BENCH_LANES ?= 2 3 5
BENCH_JOBS ?= 4

test_lanes:
	BENCH_JOBS=$(BENCH_JOBS) tests/lanes/run.sh $(BENCH_LANES)

# Resets aimed at the word groups on the tuple bus, on the RTL
test_word_groups:
	tests/reset/word_groups.sh

# Sign-off's function checks on the RTL and testbench
test_function:
	signoff run signoff/pgu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/function

# Layout flow at full size and the checks on its results
test_flow: eco_route gds check_floorplan test_check_floorplan early equiv vt_share path_group_report
	python3 scripts/flow_gate.py $(FLOW_DIR)/reports signoff/pending eco_route
	tests/flow_gate/negative_slack.sh

# Full sign-off from a clean build: the layout, the command's every check and the project's own checks
# The whole run holds about 36 GB at three jobs, so it takes fewer than the function checks. It records its
# figures in runs/signoff.csv, which is then committed.
SIGNOFF_JOBS ?= 3

.PHONY: signoff own_checks
signoff: route gds own_checks
	signoff run signoff/pgu.toml -j $(SIGNOFF_JOBS) --record
	$(MAKE) drc_full test_drc_full

own_checks: route check_floorplan test_check_floorplan
	tests/reset/run.sh $(FLOW_DIR)/eco_route.v
	tests/stall/run.sh
	tests/stall/run.sh $(FLOW_DIR)/eco_route.v
	tests/reset/word_groups.sh $(FLOW_DIR)/eco_route.v
	$(MAKE) checks test_checks

# Hand-off views, one corner a session
VIEW_DIR ?= build/views
VIEW_CORNERS := SS TT FF
export VIEW_DIR

.PHONY: views test_views
views: route gds
	@mkdir -p $(VIEW_DIR) $(LOGS)
	@for corner in $(VIEW_CORNERS); do \
	  echo "views $$corner: started"; start=$$SECONDS; \
	  VIEW_CORNER=$$corner $(call pnr_run,flow/views.tcl) > $(LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$$corner.log; echo "views $$corner: failed, see $(LOGS)/views_$$corner.log"; exit 1; }; \
	  echo "views $$corner: done in $$((SECONDS - start)) s"; \
	done
	cp $(FLOW_DIR)/pgu.gds $(VIEW_DIR)
	scripts/view_sdc.sh $(FLOW_DIR)/eco_route.def
	VIEW_DEF=$(FLOW_DIR)/eco_route.def VIEW_LEF=$(VIEW_DIR)/pgu.lef \
	  openroad -exit -no_init -threads 1 scripts/check_views.tcl 2>&1 | grep "^check_views"
	$(MAKE) --no-print-directory test_views
	scripts/view_summary.sh $(VIEW_DIR)

# Readbacks of bad copies of the SDC (a missing port, hold delays of the wrong corner, a derate above 2 on every cell) and the abstract check on a pin off the plan
test_views:
	tests/views/bad_sdc.sh
	tests/views/bad_corner.sh
	tests/views/bad_derate.sh
	tests/views/bad_pins.sh $(FLOW_DIR)/eco_route.def
