# -----------------------------------------------------------------------------
# Makefile : ntn_sync_engine flow, checks and continuous integration
# -----------------------------------------------------------------------------
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP          := ntn_sync_engine
THREADS      ?= 6
REVISION     ?= a
BUILD        ?= build
TIMING_DRIVEN ?= 1
PICTURE      ?= doc/layout_place.png

# Cell area in um2 that the outline is sized for. It was frozen with the RTL
# at the synthesized area of the frozen netlist (W 2739.84 um, H 1712.34 um).
CELL_AREA_UM2 ?= 935717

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

# Changes after hand-off, in the order that they apply to the frozen
# design's layouts (section "Changes after hand-off"). The views, the own
# checks and sign-off take the final layout of CHANGE, the latest one unless
# given; CHANGE=none takes the frozen design's.
CHANGES     := held_rates ready_reset report_hold
CHANGE      ?= $(lastword $(CHANGES))
ECO_BUILD   := $(BUILD)/eco
final_dir    = $(if $(filter none,$(CHANGE)),$(BUILD)/$(1),$(ECO_BUILD)/$(CHANGE)/$(1))
FINAL_DIR   := $(call final_dir,$(REVISION))

.PHONY: synth floorplan place timing flow-ci check-floorplan layout-picture layout-pictures clean-layout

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

$(LAYOUT_DIR)/4_gpl.odb: $(LAYOUT_DIR)/3_pdn.odb flow/gpl.tcl constraints/func.sdc
	$(STAGE_ENV) $(OPENROAD) flow/gpl.tcl 2>&1 | tee $(LAYOUT_DIR)/4_gpl.log
	@test -f $@

# Revision B stitches its scan chains in revision A's order, which A's
# placement writes (make place REVISION=a first)
ifeq ($(REVISION),b)
SCAN_ORDER := $(BUILD)/a/scan_order.txt
$(LAYOUT_DIR)/4_place.odb: $(SCAN_ORDER)
$(SCAN_ORDER):
	@echo "$(SCAN_ORDER) is missing: place revision A first (make place REVISION=a)"; exit 1
endif

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/4_gpl.odb flow/place.tcl flow/common.tcl constraints/func.sdc
	$(STAGE_ENV) SCAN_ORDER=$(SCAN_ORDER) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LAYOUT_DIR)/4_place.log
	@test -f $@

timing: $(LAYOUT_DIR)/timing_func.rpt $(LAYOUT_DIR)/timing_shift.rpt

$(LAYOUT_DIR)/timing_%.rpt: $(LAYOUT_DIR)/4_place.odb flow/report_timing.tcl constraints/%.sdc
	$(STAGE_ENV) MODE=$* $(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(LAYOUT_DIR)/timing_$*.log
	@test -f $@

# =============================================================================
# Clock tree, routing and GDS
# =============================================================================
.PHONY: cts route eco final gds layer-rc

cts: $(LAYOUT_DIR)/5_cts.odb

$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_DIR)/4_place.odb flow/cts.tcl flow/corners.tcl constraints/func.sdc
	$(STAGE_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LAYOUT_DIR)/5_cts.log
	@test -f $@

route: $(LAYOUT_DIR)/6_route.odb

$(LAYOUT_DIR)/6_route.odb: $(LAYOUT_DIR)/5_cts.odb flow/route.tcl flow/corners.tcl flow/layer_rc.tcl
	$(STAGE_ENV) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LAYOUT_DIR)/6_route.log
	@test -f $@

# The ECO stage repairs extracted timing on the routed database, routes the
# changed nets again (ECO_ROUTE=incremental) or the whole design
# (ECO_ROUTE=full) in up to four rounds, and writes final.odb, final.def and
# final.spef. ECO=0 takes the routing stage's database as final instead.
ECO       ?= 1
ECO_ROUTE ?= incremental
export ECO_ROUTE

$(LAYOUT_DIR)/6_route.spef: $(LAYOUT_DIR)/6_route.odb flow/extract.tcl flow/corners.tcl
	$(STAGE_ENV) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LAYOUT_DIR)/6_extract.log
	@test -f $@

ifeq ($(ECO),1)
eco: $(LAYOUT_DIR)/final.odb

# Four rounds: the first repairs what extraction of the routed database
# shows, the second what extraction after the first round shows (new
# buffers are timed on estimated wires in the round that adds them), and
# the last two size only. A round with nothing to repair passes its input on
# unchanged.
$(LAYOUT_DIR)/7_eco_1.odb $(LAYOUT_DIR)/7_eco_1.spef &: $(LAYOUT_DIR)/6_route.spef flow/eco.tcl flow/corners.tcl flow/layer_rc.tcl
	$(STAGE_ENV) ECO_ROUND=1 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LAYOUT_DIR)/7_eco_1.log
	@test -f $(LAYOUT_DIR)/7_eco_1.spef

$(LAYOUT_DIR)/7_eco_2.odb $(LAYOUT_DIR)/7_eco_2.spef &: $(LAYOUT_DIR)/7_eco_1.odb $(LAYOUT_DIR)/7_eco_1.spef
	$(STAGE_ENV) ECO_ROUND=2 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LAYOUT_DIR)/7_eco_2.log
	@test -f $(LAYOUT_DIR)/7_eco_2.spef

# The third and fourth rounds size only, so that they add no net that they
# cannot time. In run channels_1 a pin swap of the third round came out
# worse once routed, and a fourth round took it back.
$(LAYOUT_DIR)/7_eco_3.odb $(LAYOUT_DIR)/7_eco_3.spef &: $(LAYOUT_DIR)/7_eco_2.odb $(LAYOUT_DIR)/7_eco_2.spef
	$(STAGE_ENV) ECO_ROUND=3 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LAYOUT_DIR)/7_eco_3.log
	@test -f $(LAYOUT_DIR)/7_eco_3.spef

# The last round also writes final.spef, the parasitics of final.odb
$(LAYOUT_DIR)/7_eco_4.odb $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def &: $(LAYOUT_DIR)/7_eco_3.odb $(LAYOUT_DIR)/7_eco_3.spef
	$(STAGE_ENV) ECO_ROUND=4 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LAYOUT_DIR)/7_eco_4.log
	@test -f $(LAYOUT_DIR)/7_eco_4.odb
else
eco: $(LAYOUT_DIR)/final.odb

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def &: $(LAYOUT_DIR)/6_route.odb scripts/write_def.tcl
	cp $(LAYOUT_DIR)/6_route.odb $(LAYOUT_DIR)/final.odb
	DATABASE=$(LAYOUT_DIR)/final.odb DEF=$(LAYOUT_DIR)/final.def $(OPENROAD) scripts/write_def.tcl \
	    2>&1 | tee $(LAYOUT_DIR)/final_def.log
	@test -f $(LAYOUT_DIR)/final.def
endif

gds: $(LAYOUT_DIR)/final.gds

# The GDS of any final layout, from its DEF
%/final.gds: %/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$*/final.def -rd gds_file=$@ -rd top=$(TOP) \
	    2>&1 | tee $*/final_gds.log
	@test -f $@

final: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds

# Layer RC of the global route and the ECO stage, fitted to the extraction
# of a routed database. The result is committed; run this after a change of
# the floorplan, the grid or the routing layers.
layer-rc: $(LAYOUT_DIR)/6_route.spef
	DATABASE=$(LAYOUT_DIR)/6_route.odb SPEF=$(LAYOUT_DIR)/6_route.spef OUTPUT=flow/layer_rc.tcl \
	    SOURCE="the routing stage of revision $(REVISION)" $(OPENROAD) -python scripts/fit_layer_rc.py

# =============================================================================
# Changes after hand-off
# =============================================================================
# The frozen design is release 1.0: the RTL, bench and model of the tree and
# the stages above. Each change is a folder under eco/ with its reason, its
# patch of the RTL, bench, model and cases, and its stage (stage.mk), and
# applies to the final layouts of the change before it. Change C builds in
# $(BUILD)/eco/C: src/ is a copy of the tree with the patches up to C applied
# in order, design.json the copy's design file for sign-off, synth/ its
# synthesized netlist, and a/ and b/ its layouts.
.PHONY: eco-sources eco-synth changes

TREE_SOURCES   := design.json $(shell find rtl tb model tests -type f -not -path '*__pycache__*' 2>/dev/null)
CHANGE_THREADS := 6

# Changes up to and including $(1), in order
changes_upto = $(if $(filter $(1),$(firstword $(2))),$(1),$(firstword $(2)) \
                   $(call changes_upto,$(1),$(wordlist 2,$(words $(2)),$(2))))

# $(call change_sources,CHANGE): the copy with the patches up to CHANGE, its
# design file and its synthesized netlist
define change_sources
$(ECO_BUILD)/$(1)/design.json: $(TREE_SOURCES) scripts/eco_source.py \
                               $(foreach earlier,$(call changes_upto,$(1),$(CHANGES)),eco/$(earlier)/change.patch)
	rm -rf $(ECO_BUILD)/$(1)/src
	mkdir -p $(ECO_BUILD)/$(1)/src
	cp -r rtl tb model tests design.json $(ECO_BUILD)/$(1)/src/
	for patch in $(foreach earlier,$(call changes_upto,$(1),$(CHANGES)),eco/$(earlier)/change.patch); do \
	    patch -p1 --batch --no-backup-if-mismatch -s -d $(ECO_BUILD)/$(1)/src < $$$$patch || exit 1; \
	done
	python3 scripts/eco_source.py $(ECO_BUILD)/$(1)/src $$@

$(ECO_BUILD)/$(1)/synth/$(TOP).v: $(ECO_BUILD)/$(1)/design.json flow/synth.tcl
	mkdir -p $(ECO_BUILD)/$(1)/synth
	TOP=$(TOP) SYNTH_DIR=$(ECO_BUILD)/$(1)/synth CLOCK_PERIOD_PS=8140 \
	    RTL_FILES="$$$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$<)" \
	    yosys -q -c flow/synth.tcl -l $(ECO_BUILD)/$(1)/synth/synth.log
endef

$(foreach change,$(CHANGES),$(eval $(call change_sources,$(change))))

eco-sources: $(foreach change,$(CHANGES),$(ECO_BUILD)/$(change)/design.json)

eco-synth: $(foreach change,$(CHANGES),$(ECO_BUILD)/$(change)/synth/$(TOP).v)

# Every change's final layout of one revision
changes: $(foreach change,$(CHANGES),$(ECO_BUILD)/$(change)/$(REVISION)/final.odb)

.PHONY: print-latest-change
print-latest-change:
	@echo $(lastword $(CHANGES))

# Libraries of the patch's logic cells and macros, for scripts/eco_patch.py
PATCH_LIBS := --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
              --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# $(call metal_change,FOLDER,BASE_DATABASE,CHANGE_FILE,TOP_LAYER): the
# metal-only stage (flow/eco_metal.tcl), which reconnects spare cells and
# routes the changed nets again with every cell and the fill in place. A
# TOP_LAYER below the router's own (Metal5) keeps the changed nets' global
# route, and so the masks above it, off the upper layers. The stage runs at
# a pinned thread count, whatever THREADS says, so that it repeats exactly.
METAL_ECO_THREADS := 4

define metal_change
$(1)/9_eco_metal.odb $(1)/9_eco_metal.def $(1)/9_eco_metal.v $(1)/9_eco_metal.spef &: \
        $(2) $(3) flow/eco_metal.tcl flow/eco_route.tcl flow/common.tcl
	mkdir -p $(1)
	STAGE_DIR=$(1) REVISION=$(REVISION) THREADS=$(METAL_ECO_THREADS) METAL_ECO_BASE=$(2) METAL_ECO_CHANGE=$(3) \
	    METAL_ECO_TOP_LAYER=$(4) $(OPENROAD) flow/eco_metal.tcl 2>&1 | tee $(1)/9_eco_metal.log
	@test -f $(1)/9_eco_metal.spef
endef

include $(foreach change,$(CHANGES),eco/$(change)/stage.mk)

# A trial of the metal-only stage on a copy of a layout, by default revision
# B's release 1.1 layout with the change of run eco_metal_1
.PHONY: eco-metal

METAL_ECO_BASE   ?= $(ECO_BUILD)/held_rates/$(REVISION)/final.odb
METAL_ECO_CHANGE ?= tests/eco_metal/trial_change.txt
METAL_ECO_DIR    := $(BUILD)/eco_metal_trial/$(REVISION)

$(eval $(call metal_change,$(METAL_ECO_DIR),$(METAL_ECO_BASE),$(METAL_ECO_CHANGE)))

eco-metal: $(METAL_ECO_DIR)/9_eco_metal.gds

$(METAL_ECO_DIR)/9_eco_metal.gds: $(METAL_ECO_DIR)/9_eco_metal.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(METAL_ECO_DIR)/9_eco_metal.def -rd gds_file=$@ -rd top=$(TOP) \
	    2>&1 | tee $(METAL_ECO_DIR)/9_eco_metal_gds.log
	@test -f $@

# =============================================================================
# Released layouts
# =============================================================================
# eco/released_layouts.txt lists the SHA-256 of every release's final
# databases, with their place in the build folder. The check fails on a
# database that differs or is missing, and on a line that it cannot read.
.PHONY: release-check

RELEASED_LAYOUTS ?= eco/released_layouts.txt

release-check:
	@failed=0; checked=0; \
	while read -r release revision sum path extra; do \
	    case "$$release" in ""|\#*) continue ;; esac; \
	    if [ -z "$$path" ] || [ -n "$$extra" ] || [ $${#sum} -ne 64 ]; then \
	        echo "release-check: cannot read the line of release $$release $$revision"; failed=1; continue; fi; \
	    checked=$$((checked + 1)); \
	    if [ ! -f $(BUILD)/$$path ]; then \
	        echo "release-check: $$release $$revision: $(BUILD)/$$path is missing"; failed=1; continue; fi; \
	    actual=$$(sha256sum < $(BUILD)/$$path | cut -d' ' -f1); \
	    if [ "$$actual" = "$$sum" ]; then echo "release-check: $$release $$revision: $(BUILD)/$$path is the released layout"; \
	    else echo "release-check: $$release $$revision: $(BUILD)/$$path DIFFERS (sha256 $$actual)"; failed=1; fi; \
	done < $(RELEASED_LAYOUTS); \
	if [ $$failed -ne 0 ] || [ $$checked -eq 0 ]; then echo "release-check: FAIL"; exit 1; fi; \
	echo "release-check: PASS ($$checked databases)"

# =============================================================================
# Hand-off views
# =============================================================================
# Written from the final layout of CHANGE in FINAL_DIR, each corner in a
# session of its own with only that corner's libraries
.PHONY: views views-commit views-repeat check-views

VIEWS_DIR    := $(FINAL_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
PYTHON_EXE   ?= python3
VIEW_ENV      = STAGE_DIR=$* REVISION=$(notdir $*) THREADS=$(THREADS) SYNTH_NETLIST=$(NETLIST) \
                TIMING_DRIVEN=$(TIMING_DRIVEN) CELL_AREA_UM2=$(CELL_AREA_UM2)

# Every view is named here, so that make keeps it: a file that only a
# pattern rule's chain names is deleted once the chain is built
views: $(FINAL_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
       $(VIEWS_DIR)/$(TOP)_supply.v $(FINAL_DIR)/final.v \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
       $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc $(VIEWS_DIR)/constraints/$(mode).sdc)
	@ls -lR $(VIEWS_DIR)

%/views/$(TOP).gds: %/final.gds
	mkdir -p $(@D)
	cp $< $@

%/views/$(TOP).lef %/views/$(TOP).v %/views/$(TOP)_supply.v: %/final.odb flow/views.tcl
	$(VIEW_ENV) VIEW=abstract $(OPENROAD) flow/views.tcl 2>&1 | tee $*/views_abstract.log
	@test -f $*/views/$(TOP).v

%/final.v: %/views/$(TOP).v
	cp $< $@

define corner_views
%/views/$(TOP)_$(1).lib %/views/$(TOP)_$(1).spef: %/final.odb flow/views.tcl flow/common.tcl flow/corners.tcl \
                                                constraints/func.sdc
	$$(VIEW_ENV) VIEW=$(1) $$(OPENROAD) flow/views.tcl 2>&1 | tee $$*/views_$(1).log
	@test -f $$*/views/$(TOP)_$(1).lib
endef

define mode_views
%/views/$(TOP)_$(1).sdc: %/final.odb flow/views.tcl flow/common.tcl constraints/$(1).sdc
	$$(VIEW_ENV) VIEW=$(1) $$(OPENROAD) flow/views.tcl 2>&1 | tee $$*/views_$(1).log
	@test -f $$@

%/views/constraints/$(1).sdc: constraints/$(1).sdc
	mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(corner))))
$(foreach mode,$(VIEW_MODES),$(eval $(call mode_views,$(mode))))

# Abstract and timing models kept in the repository, so that sign-off can
# compare them with a fresh build
views-commit: $(VIEWS_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
	mkdir -p views/$(REVISION)
	cp $^ views/$(REVISION)/
	@ls -l views/$(REVISION)

# Writes the timing models of the final database three times (two sessions
# side by side in opposite corner order, one with a larger environment) and
# compares them byte for byte
views-repeat:
	THREADS=2 scripts/views_repeat.sh $(FINAL_DIR)/final.odb $(REVISION) $(FINAL_DIR)/views_repeat

# Reads the views as they stand, so a missing view fails instead of being built
check-views:
	$(PYTHON_EXE) scripts/check_views.py $(VIEWS_DIR) $(TOP)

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

# Pictures of the final layout for the README: cells without fill, and the
# signal wires by layer
.PHONY: layout-pictures
layout-pictures: $(FINAL_DIR)/final.odb
	DATABASE=$< DEF=$(FINAL_DIR)/final_nofill.def NO_FILL=1 $(OPENROAD) scripts/write_def.tcl
	for mode in cells wires; do \
	    klayout -zz -r scripts/layout_picture.py -rd layout_def=$(FINAL_DIR)/final_nofill.def \
	        -rd image=doc/layout_$(REVISION)_$$mode.png -rd mode=$$mode \
	        > $(FINAL_DIR)/layout_picture_$$mode.log 2>&1 || exit 1; \
	done
	@ls -l doc/layout_$(REVISION)_*.png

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

# =============================================================================
# Revision B pin comparison
# =============================================================================
.PHONY: compare-pins

REFERENCE ?= $(call final_dir,a)/final.odb
REVISED   ?= $(call final_dir,b)/final.odb

compare-pins:
	REFERENCE=$(REFERENCE) REVISED=$(REVISED) $(OPENROAD) scripts/compare_pins.tcl

# =============================================================================
# Own sign-off scripts
# =============================================================================
.PHONY: gds-layers utilization reset-xcheck spare-check own-checks

comma := ,

# The checks read the final layout and views of CHANGE as they stand and
# never start a layout run, so a missing view fails its check instead of
# rebuilding it
FINAL_NETLIST ?= $(FINAL_DIR)/final.v

GDS_LAYERS   = klayout -zz -r scripts/check_gds_layers.py -rd gds=$(FINAL_DIR)/final.gds
UTILIZATION  = DATABASE=$(FINAL_DIR)/final.odb REVISION=$(REVISION) $(OPENROAD) scripts/utilization.tcl
RESET_XCHECK = scripts/reset_xcheck.sh $(FINAL_NETLIST) $(FINAL_DIR)/reset_xcheck
SPARE_CHECK  = DATABASE=$(FINAL_DIR)/final.odb CLUSTERS=20 CELLS=17 LIMIT=320 \
               $(OPENROAD) -python scripts/spare_sites.py

gds-layers:
	$(GDS_LAYERS)

utilization:
	$(UTILIZATION)

reset-xcheck:
	$(RESET_XCHECK)

# The spare clusters of a changed layout: their count and cells, and every
# logic cell within 320 um of a cluster's centre
spare-check:
	$(SPARE_CHECK)

# The bank proof works in the revision's own folder, because make signoff
# runs both revisions' checks at once and the proof empties its folder. It
# reads the tree's bank RTL, which no change touches.
own-checks:
	@failed=""; \
	$(GDS_LAYERS) || failed="$$failed gds-layers"; \
	$(UTILIZATION) || failed="$$failed utilization"; \
	$(RESET_XCHECK) || failed="$$failed reset-xcheck"; \
	THREADS=$(THREADS) scripts/scan_shift_sim.sh $(FINAL_DIR) $(FINAL_NETLIST) || failed="$$failed scan-sim"; \
	BUILD=$(abspath $(FINAL_DIR)) bash formal/run.sh || failed="$$failed proof"; \
	if [ "$(CHANGE)" != none ]; then $(SPARE_CHECK) || failed="$$failed spare-check"; fi; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL (failed:$$failed)"; exit 1; fi; \
	echo "own-checks: PASS (gds-layers, utilization, reset-xcheck, scan-sim, proof$(if $(filter-out none,$(CHANGE)),$(comma) spare-check))"

# =============================================================================
# Sign-off
# =============================================================================
.PHONY: feed-points check-feed-points frozen-checks signoff-layout signoff-checks signoff-revision \
        signoff-start signoff

# IR-drop feed points of one revision, committed under signoff/
feed-points: $(LAYOUT_DIR)/3_pdn.odb
	DATABASE=$< OUTPUT=signoff/$(TOP).feed_$(REVISION).toml REVISION=$(REVISION) \
	    $(OPENROAD) scripts/gen_feed_points.tcl

# A changed layout keeps the frozen design's grid, so its final database
# serves
FEED_DATABASE := $(if $(filter none,$(CHANGE)),$(LAYOUT_DIR)/3_pdn.odb,$(FINAL_DIR)/final.odb)

check-feed-points: $(FEED_DATABASE)
	DATABASE=$< OUTPUT=$(FINAL_DIR)/feed_points.toml REVISION=$(REVISION) \
	    $(OPENROAD) scripts/gen_feed_points.tcl
	diff $(FINAL_DIR)/feed_points.toml signoff/$(TOP).feed_$(REVISION).toml

# Each change has its own configuration, signoff/$(TOP).CHANGE.toml, and the
# frozen design keeps release 1.0's, signoff/$(TOP).toml
SIGNOFF_CONFIG  := $(if $(filter none,$(CHANGE)),signoff/$(TOP).toml,signoff/$(TOP).$(CHANGE).toml)
EARLIER_CHANGES := $(if $(filter none,$(CHANGE)),,$(filter-out $(CHANGE),$(call changes_upto,$(CHANGE),$(CHANGES))))

# The frozen check and the goals of every change before CHANGE, and
# revision B's frozen check against revision A in the frozen design, each
# in its own folder. The goals include the locked limits', which take the
# bench's and the placement's figures, so those checks run too. A's frozen
# design layout must exist for B's.
EARLIER_CHECKS := bench,size,placement,frozen,goals
frozen-checks:
	@failed=""; \
	for change in $(EARLIER_CHANGES); do \
	    signoff run signoff/$(TOP).$$change.toml -D revision=$(REVISION) --only $(EARLIER_CHECKS) \
	        --out $(BUILD)/signoff/frozen-$$change-$(REVISION) || failed="$$failed $$change"; \
	done; \
	if [ "$(REVISION)" = b ]; then \
	    signoff run signoff/$(TOP).toml -D revision=b --only frozen \
	        --out $(BUILD)/signoff/frozen-release-b || failed="$$failed frozen-design"; \
	fi; \
	if [ -n "$$failed" ]; then echo "frozen-checks $(REVISION): FAIL ($$failed)"; exit 1; fi; \
	echo "frozen-checks $(REVISION): PASS"

# Every stage of one revision up to the final layout of CHANGE and its
# views. The frozen checks of the earlier changes run beside the last stage,
# and the views' sessions side by side.
signoff-layout:
	@failed=""; \
	date +"signoff-layout $(REVISION): start %H:%M:%S"; \
	$(MAKE) final $(foreach change,$(EARLIER_CHANGES),$(ECO_BUILD)/$(change)/$(REVISION)/final.gds) \
	    REVISION=$(REVISION) || failed="$$failed earlier"; \
	date +"signoff-layout $(REVISION): earlier layouts %H:%M:%S"; \
	$(MAKE) frozen-checks REVISION=$(REVISION) > $(BUILD)/frozen_checks_$(REVISION).log 2>&1 & frozen=$$!; \
	$(MAKE) -j 4 $(FINAL_DIR)/final.gds views REVISION=$(REVISION) || failed="$$failed final"; \
	date +"signoff-layout $(REVISION): final layout and views %H:%M:%S"; \
	wait $$frozen || failed="$$failed frozen-checks"; \
	tail -n 1 $(BUILD)/frozen_checks_$(REVISION).log; \
	if [ -n "$$failed" ]; then echo "signoff-layout $(REVISION): FAIL ($$failed)"; exit 1; fi; \
	echo "signoff-layout $(REVISION): PASS"

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, and
# SIGNOFF_FLAGS=--release makes the run a release. The two can't be given
# together, since a release compares its figures with the record.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= $(THREADS)

signoff-checks:
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	$(MAKE) check-feed-points own-checks check-views REVISION=$(REVISION) || failed="$$failed own-checks"; \
	date +"signoff-checks $(REVISION): end %H:%M:%S"; \
	if [ -n "$$failed" ]; then echo "signoff-checks $(REVISION): FAIL ($$failed)"; exit 1; fi; \
	echo "signoff-checks $(REVISION): PASS"

# One revision's layout and then its checks, so that the checks of the
# revision that finishes first run beside the other's layout
signoff-revision:
	@failed=""; \
	$(MAKE) signoff-layout REVISION=$(REVISION) || failed="$$failed layout"; \
	$(MAKE) signoff-checks REVISION=$(REVISION) SIGNOFF_JOBS=$(SIGNOFF_JOBS) || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "signoff-revision $(REVISION): FAIL ($$failed)"; exit 1; fi; \
	echo "signoff-revision $(REVISION): PASS"

# Revision B stitches its scan chains in revision A's order, so its
# placement waits for A's, and its floorplan and global placement run beside
# A's placement. The changes' sources and netlists are made meanwhile.
signoff-start:
	@failed=""; \
	$(MAKE) synth || failed="$$failed synth"; \
	$(MAKE) eco-synth > $(BUILD)/eco_synth.log 2>&1 & changes=$$!; \
	$(MAKE) $(BUILD)/a/4_place.odb REVISION=a >>$(BUILD)/signoff_a.log 2>&1 & revision_a=$$!; \
	$(MAKE) $(BUILD)/b/4_gpl.odb REVISION=b >>$(BUILD)/signoff_b.log 2>&1 & revision_b=$$!; \
	wait $$changes || failed="$$failed eco-synth"; \
	wait $$revision_a || failed="$$failed place-a"; \
	wait $$revision_b || failed="$$failed gpl-b"; \
	if [ -n "$$failed" ]; then echo "signoff-start: FAIL ($$failed)"; exit 1; fi

# Both revisions side by side, each with THREADS threads and its own log,
# then the pin comparison of the two final layouts and the check of the
# released layouts. Revision B's frozen ECO rounds take over an hour longer
# than A's, so its sign-off run has the machine to itself and takes
# LAST_JOBS jobs. A failure does not stop the later steps, so that one run
# lists every miss.
LAST_JOBS ?= 12

signoff:
	@mkdir -p $(BUILD); failed=""; \
	date +"signoff: start %H:%M:%S"; \
	$(MAKE) signoff-start || failed="$$failed start"; \
	date +"signoff: placed %H:%M:%S"; \
	$(MAKE) signoff-revision REVISION=a >>$(BUILD)/signoff_a.log 2>&1 & revision_a=$$!; \
	$(MAKE) signoff-revision REVISION=b SIGNOFF_JOBS=$(LAST_JOBS) >>$(BUILD)/signoff_b.log 2>&1 & revision_b=$$!; \
	wait $$revision_a || failed="$$failed a"; \
	date +"signoff: revision a done %H:%M:%S"; \
	wait $$revision_b || failed="$$failed b"; \
	date +"signoff: revision b done %H:%M:%S"; \
	tail -n 3 $(BUILD)/signoff_a.log $(BUILD)/signoff_b.log; \
	$(MAKE) compare-pins || failed="$$failed compare-pins"; \
	$(MAKE) release-check || failed="$$failed release-check"; \
	date +"signoff: end %H:%M:%S"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL ($$failed)"; exit 1; fi; \
	echo "signoff: PASS"
