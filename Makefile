# -----------------------------------------------------------------------------
# Makefile : ntn_sync_engine flow, checks and continuous integration
# -----------------------------------------------------------------------------
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP          := ntn_sync_engine
THREADS      ?= 4
REVISION     ?= a
BUILD        ?= build
TIMING_DRIVEN ?= 1
PICTURE      ?= doc/layout_place.png

# Cell area in um2 that the outline is sized for once frozen; empty takes
# the synthesized netlist's own area
CELL_AREA_UM2 ?=

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

SYNTH_DIR  := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/$(REVISION)
NETLIST    := $(SYNTH_DIR)/$(TOP).v

RTL_FILES ?= $(shell if [ -f design.json ]; then \
                 python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
             else ls rtl/*.sv; fi)

STAGE_ENV = STAGE_DIR=$(LAYOUT_DIR) REVISION=$(REVISION) THREADS=$(THREADS) \
            SYNTH_NETLIST=$(NETLIST) TIMING_DRIVEN=$(TIMING_DRIVEN) CELL_AREA_UM2=$(CELL_AREA_UM2)
OPENROAD  = openroad -no_init -no_splash -exit

.PHONY: synth floorplan place timing flow-ci check-floorplan layout-picture clean-layout

# =============================================================================
# Synthesis
# =============================================================================
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) flow/synth.tcl
	mkdir -p $(SYNTH_DIR)
	TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) CLOCK_PERIOD_PS=8140 RTL_FILES="$(RTL_FILES)" \
	    yosys -q -c flow/synth.tcl -l $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells_by_unit.rpt

# =============================================================================
# Floorplan, scan replacement and power grid
# =============================================================================
floorplan: $(LAYOUT_DIR)/3_pdn.odb

$(LAYOUT_DIR)/1_floorplan.odb: $(NETLIST) flow/common.tcl flow/floorplan.tcl flow/macro_place.tcl flow/pin_place.tcl
	mkdir -p $(LAYOUT_DIR)
	$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/1_floorplan.log
	@test -f $@

$(LAYOUT_DIR)/2_scan.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/scan.tcl
	$(STAGE_ENV) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LAYOUT_DIR)/2_scan.log
	@test -f $@

$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/2_scan.odb flow/pdn.tcl
	$(STAGE_ENV) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LAYOUT_DIR)/3_pdn.log
	@test -f $@

# =============================================================================
# Placement
# =============================================================================
place: $(LAYOUT_DIR)/4_place.odb timing

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/3_pdn.odb flow/place.tcl constraints/func.sdc
	$(STAGE_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LAYOUT_DIR)/4_place.log
	@test -f $@

timing: $(LAYOUT_DIR)/timing_func.rpt $(LAYOUT_DIR)/timing_shift.rpt

$(LAYOUT_DIR)/timing_%.rpt: $(LAYOUT_DIR)/4_place.odb flow/report_timing.tcl constraints/%.sdc
	$(STAGE_ENV) MODE=$* $(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(LAYOUT_DIR)/timing_$*.log
	@test -f $@

# =============================================================================
# Clock tree, routing and GDS
# =============================================================================
.PHONY: cts route final gds

cts: $(LAYOUT_DIR)/5_cts.odb

$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_DIR)/4_place.odb flow/cts.tcl flow/corners.tcl constraints/func.sdc
	$(STAGE_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LAYOUT_DIR)/5_cts.log
	@test -f $@

route: $(LAYOUT_DIR)/6_route.odb

$(LAYOUT_DIR)/6_route.odb $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def &: $(LAYOUT_DIR)/5_cts.odb flow/route.tcl flow/corners.tcl
	$(STAGE_ENV) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LAYOUT_DIR)/6_route.log
	@test -f $(LAYOUT_DIR)/final.odb

gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(LAYOUT_DIR)/final.def -rd gds_file=$@ -rd top=$(TOP) \
	    2>&1 | tee $(LAYOUT_DIR)/final_gds.log
	@test -f $@

final: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds

# =============================================================================
# Checks and picture
# =============================================================================
check-floorplan: $(LAYOUT_DIR)/4_place.odb
	DATABASE=$(LAYOUT_DIR)/4_place.odb $(STAGE_ENV) $(OPENROAD) scripts/check_floorplan.tcl

layout-picture: $(LAYOUT_DIR)/4_place.odb
	DATABASE=$(LAYOUT_DIR)/4_place.odb DEF=$(LAYOUT_DIR)/4_place.def $(OPENROAD) scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd layout_def=$(LAYOUT_DIR)/4_place.def -rd image=$(PICTURE) \
	    > $(LAYOUT_DIR)/layout_picture.log 2>&1
	@ls -l $(PICTURE)

flow-ci: place check-floorplan

clean-layout:
	rm -rf $(LAYOUT_DIR)

# =============================================================================
# Scan chains
# =============================================================================
.PHONY: scan-chains scan-sim signoff-early

# Chains are stitched inside placement, after global placement
$(LAYOUT_DIR)/4_place.odb: flow/scan_stitch.tcl

scan-chains: $(LAYOUT_DIR)/4_place.odb
	@cat $(LAYOUT_DIR)/scan_chains.rpt

scan-sim: $(LAYOUT_DIR)/4_place.odb scripts/scan_shift_sim.sh tb/scan/scan_shift_tb.sv tb/scan/sg13g2_slgcp_1.v
	THREADS=$(THREADS) scripts/scan_shift_sim.sh $(LAYOUT_DIR)

signoff-early: $(LAYOUT_DIR)/4_place.odb
	signoff run signoff/ntn_sync_engine.toml --early $(LAYOUT_DIR)/4_place.odb --out $(BUILD)/early \
	    2>&1 | tee $(BUILD)/early.log

# =============================================================================
# Tests and continuous integration
# =============================================================================
.PHONY: model-test ci

model-test:
	python3 -m unittest discover -s model/tests

ci:
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/ci.sh
