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

# LAYOUT_SOURCE=change (the default, release 1.1) takes final.odb from the
# change stage on release 1.0's layouts (section "Release 1.1" below);
# LAYOUT_SOURCE=flow takes it from this section's stages, a layout of its own.
LAYOUT_SOURCE ?= change

ifeq ($(LAYOUT_SOURCE),flow)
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
endif

gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(LAYOUT_DIR)/final.def -rd gds_file=$@ -rd top=$(TOP) \
	    2>&1 | tee $(LAYOUT_DIR)/final_gds.log
	@test -f $@

final: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds

# Layer RC of the global route and the ECO stage, fitted to the extraction
# of a routed database. The result is committed; run this after a change of
# the floorplan, the grid or the routing layers.
layer-rc: $(LAYOUT_DIR)/6_route.spef
	DATABASE=$(LAYOUT_DIR)/6_route.odb SPEF=$(LAYOUT_DIR)/6_route.spef OUTPUT=flow/layer_rc.tcl \
	    SOURCE="the routing stage of revision $(REVISION)" $(OPENROAD) -python scripts/fit_layer_rc.py

# =============================================================================
# Hand-off views
# =============================================================================
.PHONY: views views-commit views-repeat check-views

VIEWS_DIR    := $(LAYOUT_DIR)/views
VIEWS_LOGS   ?= $(LAYOUT_DIR)
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
PYTHON_EXE   ?= python3

views: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_supply.v $(LAYOUT_DIR)/final.v \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
       $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc $(VIEWS_DIR)/constraints/$(mode).sdc)
	@ls -lR $(VIEWS_DIR)

$(VIEWS_DIR)/$(TOP).gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_supply.v &: $(LAYOUT_DIR)/final.odb flow/views.tcl
	mkdir -p $(VIEWS_LOGS)
	$(STAGE_ENV) VIEW=abstract $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/views_abstract.log
	@test -f $(VIEWS_DIR)/$(TOP).v

$(LAYOUT_DIR)/final.v: $(VIEWS_DIR)/$(TOP).v
	cp $< $@

# One session for each corner, with only that corner's libraries
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(LAYOUT_DIR)/final.odb flow/views.tcl flow/common.tcl flow/corners.tcl \
                                                     constraints/func.sdc
	mkdir -p $(VIEWS_LOGS)
	$(STAGE_ENV) VIEW=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/views_$*.log
	@test -f $(VIEWS_DIR)/$(TOP)_$*.lib

$(VIEWS_DIR)/$(TOP)_%.sdc: $(LAYOUT_DIR)/final.odb flow/views.tcl flow/common.tcl constraints/%.sdc
	mkdir -p $(VIEWS_LOGS)
	$(STAGE_ENV) VIEW=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/views_$*.log
	@test -f $@

$(VIEWS_DIR)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS_DIR)/constraints
	cp $< $@

# Abstract and timing models kept in the repository, so that sign-off can
# compare them with a fresh build
views-commit: $(VIEWS_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
	mkdir -p views/$(REVISION)
	cp $^ views/$(REVISION)/
	@ls -l views/$(REVISION)

# Writes the timing models of the routed database three times (two sessions
# side by side in opposite corner order, one with a larger environment) and
# compares them byte for byte
views-repeat:
	THREADS=2 scripts/views_repeat.sh $(LAYOUT_DIR)/final.odb $(REVISION) $(LAYOUT_DIR)/views_repeat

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
layout-pictures: $(LAYOUT_DIR)/final.odb
	DATABASE=$< DEF=$(LAYOUT_DIR)/final_nofill.def NO_FILL=1 $(OPENROAD) scripts/write_def.tcl
	for mode in cells wires; do \
	    klayout -zz -r scripts/layout_picture.py -rd layout_def=$(LAYOUT_DIR)/final_nofill.def \
	        -rd image=doc/layout_$(REVISION)_$$mode.png -rd mode=$$mode \
	        > $(LAYOUT_DIR)/layout_picture_$$mode.log 2>&1 || exit 1; \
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

REFERENCE ?= $(BUILD)/a/final.odb
REVISED   ?= $(BUILD)/b/final.odb

compare-pins:
	REFERENCE=$(REFERENCE) REVISED=$(REVISED) $(OPENROAD) scripts/compare_pins.tcl

# =============================================================================
# Own sign-off scripts
# =============================================================================
.PHONY: gds-layers utilization reset-xcheck spare-check own-checks

comma := ,

# The checks read the views as they stand and never start a layout run, so a
# missing view fails its check instead of rebuilding it
FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v

GDS_LAYERS   = klayout -zz -r scripts/check_gds_layers.py -rd gds=$(LAYOUT_DIR)/final.gds
UTILIZATION  = DATABASE=$(LAYOUT_DIR)/final.odb REVISION=$(REVISION) $(OPENROAD) scripts/utilization.tcl
RESET_XCHECK = scripts/reset_xcheck.sh $(FINAL_NETLIST) $(LAYOUT_DIR)/reset_xcheck
SPARE_CHECK  = DATABASE=$(LAYOUT_DIR)/final.odb CLUSTERS=20 CELLS=17 LIMIT=320 \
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
# runs both revisions' checks at once and the proof empties its folder
own-checks:
	@failed=""; \
	$(GDS_LAYERS) || failed="$$failed gds-layers"; \
	$(UTILIZATION) || failed="$$failed utilization"; \
	$(RESET_XCHECK) || failed="$$failed reset-xcheck"; \
	THREADS=$(THREADS) scripts/scan_shift_sim.sh $(LAYOUT_DIR) $(FINAL_NETLIST) || failed="$$failed scan-sim"; \
	BUILD=$(abspath $(LAYOUT_DIR)) bash formal/run.sh || failed="$$failed proof"; \
	if [ "$(LAYOUT_SOURCE)" = change ]; then $(SPARE_CHECK) || failed="$$failed spare-check"; fi; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL (failed:$$failed)"; exit 1; fi; \
	echo "own-checks: PASS (gds-layers, utilization, reset-xcheck, scan-sim, proof$(if $(filter change,$(LAYOUT_SOURCE)),$(comma) spare-check))"

# =============================================================================
# Sign-off
# =============================================================================
.PHONY: feed-points check-feed-points signoff-layout signoff-checks signoff-start signoff

# IR-drop feed points of one revision, committed under signoff/
feed-points: $(LAYOUT_DIR)/3_pdn.odb
	DATABASE=$< OUTPUT=signoff/$(TOP).feed_$(REVISION).toml REVISION=$(REVISION) \
	    $(OPENROAD) scripts/gen_feed_points.tcl

# A changed layout keeps release 1.0's grid, so its final database serves
ifeq ($(LAYOUT_SOURCE),change)
FEED_DATABASE := $(LAYOUT_DIR)/final.odb
else
FEED_DATABASE := $(LAYOUT_DIR)/3_pdn.odb
endif

check-feed-points: $(FEED_DATABASE)
	DATABASE=$< OUTPUT=$(LAYOUT_DIR)/feed_points.toml REVISION=$(REVISION) \
	    $(OPENROAD) scripts/gen_feed_points.tcl
	diff $(LAYOUT_DIR)/feed_points.toml signoff/$(TOP).feed_$(REVISION).toml

# Every stage of one revision, and then the sign-off command and the own
# scripts on it. A failure does not stop the later steps, so that one run
# lists every miss.
signoff-layout:
	@$(MAKE) final views REVISION=$(REVISION) && echo "signoff-layout $(REVISION): PASS" \
	    || { echo "signoff-layout $(REVISION): FAIL"; exit 1; }

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, and
# SIGNOFF_FLAGS=--release makes the run a release. The two can't be given
# together, since a release compares its figures with the record.
SIGNOFF_FLAGS ?=

signoff-checks:
	@failed=""; \
	signoff run signoff/$(TOP).toml -D revision=$(REVISION) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	$(MAKE) check-feed-points own-checks check-views REVISION=$(REVISION) || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff-checks $(REVISION): FAIL ($$failed)"; exit 1; fi; \
	echo "signoff-checks $(REVISION): PASS"

# The two layouts run side by side, each with THREADS threads and its own
# log, and then their checks side by side and the pin comparison of the two
# final layouts. A failure does not stop the later steps.
#
# Release 1.1 (LAYOUT_SOURCE=change) starts from the synthesized netlist of
# the current RTL and release 1.0's files. With LAYOUT_SOURCE=flow, revision
# B stitches its scan chains in revision A's order, so its placement waits
# for A's, and its floorplan and global placement run beside A's placement.
ifeq ($(LAYOUT_SOURCE),change)
signoff-start:
	$(MAKE) synth release-1.0-unpack
else
signoff-start:
	@failed=""; \
	$(MAKE) synth || failed="$$failed synth"; \
	$(MAKE) $(BUILD)/a/4_place.odb REVISION=a >>$(BUILD)/signoff_a.log 2>&1 & revision_a=$$!; \
	$(MAKE) $(BUILD)/b/4_gpl.odb REVISION=b >>$(BUILD)/signoff_b.log 2>&1 & revision_b=$$!; \
	wait $$revision_a || failed="$$failed place-a"; \
	wait $$revision_b || failed="$$failed gpl-b"; \
	if [ -n "$$failed" ]; then echo "signoff-start: FAIL ($$failed)"; exit 1; fi
endif

signoff:
	@failed=""; \
	$(MAKE) signoff-start || failed="$$failed start"; \
	$(MAKE) signoff-layout REVISION=a >>$(BUILD)/signoff_a.log 2>&1 & revision_a=$$!; \
	$(MAKE) signoff-layout REVISION=b >>$(BUILD)/signoff_b.log 2>&1 & revision_b=$$!; \
	wait $$revision_a || failed="$$failed layout-a"; \
	wait $$revision_b || failed="$$failed layout-b"; \
	$(MAKE) signoff-checks REVISION=a >>$(BUILD)/signoff_a.log 2>&1 & revision_a=$$!; \
	$(MAKE) signoff-checks REVISION=b >>$(BUILD)/signoff_b.log 2>&1 & revision_b=$$!; \
	wait $$revision_a || failed="$$failed a"; \
	wait $$revision_b || failed="$$failed b"; \
	tail -n 3 $(BUILD)/signoff_a.log $(BUILD)/signoff_b.log; \
	$(MAKE) compare-pins || failed="$$failed compare-pins"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL ($$failed)"; exit 1; fi; \
	echo "signoff: PASS"

# =============================================================================
# Release 1.0 databases
# =============================================================================
.PHONY: release-1.0-unpack release-1.0-archive release-1.0-rebuild

# The routed databases of release 1.0 are kept compressed in release/1.0, so
# that a change after hand-off starts from them without four hours of layout.
# They are byte for byte what the flow at the release commit builds.
RELEASE_1_0        := release/1.0
RELEASE_1_0_COMMIT := 62cdf54
RELEASE_1_0_BUILD  := $(BUILD)/release_1_0

# Each file is checked against SHA256SUMS before it takes its name
release-1.0-unpack: $(foreach revision,a b,$(RELEASE_1_0_BUILD)/$(revision)/final.odb \
                        $(RELEASE_1_0_BUILD)/$(revision)/final.v $(RELEASE_1_0_BUILD)/$(revision)/scan_order.txt) \
                    $(RELEASE_1_0_BUILD)/synth/$(TOP).v

# $(call release_file,command writing the file to stdout,name in SHA256SUMS)
define release_file
	mkdir -p $(@D)
	$(1) > $@.part
	@expected=$$(awk -v name=$(2) '$$2 == name {print $$1}' $(RELEASE_1_0)/SHA256SUMS); \
	actual=$$(sha256sum < $@.part | cut -d' ' -f1); \
	if [ -z "$$expected" ] || [ "$$expected" != "$$actual" ]; then \
	    echo "release-1.0-unpack: $(2) does not match SHA256SUMS"; exit 1; fi
	mv $@.part $@
endef

$(RELEASE_1_0_BUILD)/%/final.odb: $(RELEASE_1_0)/ntn_sync_engine_%.odb.xz $(RELEASE_1_0)/SHA256SUMS
	$(call release_file,xz -dc $<,ntn_sync_engine_$*.odb)

$(RELEASE_1_0_BUILD)/%/final.v: $(RELEASE_1_0)/ntn_sync_engine_%.v.xz $(RELEASE_1_0)/SHA256SUMS
	$(call release_file,xz -dc $<,ntn_sync_engine_$*.v)

$(RELEASE_1_0_BUILD)/%/scan_order.txt: $(RELEASE_1_0)/ntn_sync_engine_%_scan_order.txt $(RELEASE_1_0)/SHA256SUMS
	$(call release_file,cat $<,ntn_sync_engine_$*_scan_order.txt)

$(RELEASE_1_0_BUILD)/synth/$(TOP).v: $(RELEASE_1_0)/ntn_sync_engine_synth.v.xz $(RELEASE_1_0)/SHA256SUMS
	$(call release_file,xz -dc $<,ntn_sync_engine_synth.v)

# The release's parasitics, extracted again from its database as its flow
# did (the archive leaves them out)
$(RELEASE_1_0_BUILD)/%/final.spef: $(RELEASE_1_0_BUILD)/%/final.odb flow/extract.tcl
	STAGE_DIR=$(@D) REVISION=$* THREADS=$(CHANGE_THREADS) EXTRACT_DATABASE=$< EXTRACT_SPEF=$@ \
	    $(OPENROAD) flow/extract.tcl 2>&1 | tee $(@D)/extract.log
	@test -f $@

# Writes the archive from a build of the release commit (RELEASED=its build
# folder), with the synthesized netlist, each revision's final netlist and
# the constraints as used
RELEASED ?= $(RELEASE_1_0_BUILD)/source/build
release-1.0-archive:
	mkdir -p $(RELEASE_1_0)
	for revision in a b; do \
	    xz -T 4 -9 -c $(RELEASED)/$$revision/final.odb > $(RELEASE_1_0)/ntn_sync_engine_$$revision.odb.xz; \
	    xz -T 4 -9 -c $(RELEASED)/$$revision/final.v > $(RELEASE_1_0)/ntn_sync_engine_$$revision.v.xz; \
	    for mode in func shift; do \
	        cp $(RELEASED)/$$revision/views/ntn_sync_engine_$$mode.sdc $(RELEASE_1_0)/ntn_sync_engine_$${revision}_$$mode.sdc; \
	    done; \
	    cp $(RELEASED)/$$revision/scan_order.txt $(RELEASE_1_0)/ntn_sync_engine_$${revision}_scan_order.txt; \
	done
	xz -T 4 -9 -c $(RELEASED)/synth/ntn_sync_engine.v > $(RELEASE_1_0)/ntn_sync_engine_synth.v.xz
	(cd $(RELEASED) && sha256sum a/final.odb b/final.odb a/final.v b/final.v synth/ntn_sync_engine.v \
	                             a/scan_order.txt b/scan_order.txt) \
	    | sed -e 's# \([ab]\)/final\.\(odb\|v\)$$# ntn_sync_engine_\1.\2#' -e 's# synth/ntn_sync_engine\.v$$# ntn_sync_engine_synth.v#' \
	          -e 's# \([ab]\)/scan_order\.txt$$# ntn_sync_engine_\1_scan_order.txt#' \
	    > $(RELEASE_1_0)/SHA256SUMS
	cat $(RELEASE_1_0)/SHA256SUMS

# Builds both layouts again from the release commit, in a folder of their
# own, and compares the databases with the archive (about four hours)
release-1.0-rebuild:
	rm -rf $(RELEASE_1_0_BUILD)/source
	mkdir -p $(RELEASE_1_0_BUILD)/source
	git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0_BUILD)/source
	cd $(RELEASE_1_0_BUILD)/source && $(MAKE) synth BUILD=build THREADS=6 && \
	    { $(MAKE) build/a/4_place.odb REVISION=a BUILD=build THREADS=6 > build_a.log 2>&1 & a=$$!; \
	      $(MAKE) build/b/4_gpl.odb REVISION=b BUILD=build THREADS=6 > build_b.log 2>&1 & b=$$!; \
	      wait $$a; status=$$?; wait $$b && [ $$status -eq 0 ]; } && \
	    { $(MAKE) final views REVISION=a BUILD=build THREADS=6 >> build_a.log 2>&1 & a=$$!; \
	      $(MAKE) final views REVISION=b BUILD=build THREADS=6 >> build_b.log 2>&1 & b=$$!; \
	      wait $$a; status=$$?; wait $$b && [ $$status -eq 0 ]; }
	@for revision in a b; do \
	    expected=$$(awk -v name=ntn_sync_engine_$$revision.odb '$$2 == name {print $$1}' $(RELEASE_1_0)/SHA256SUMS); \
	    actual=$$(sha256sum < $(RELEASE_1_0_BUILD)/source/build/$$revision/final.odb | cut -d' ' -f1); \
	    if [ "$$expected" = "$$actual" ]; then echo "release-1.0-rebuild $$revision: same as the archive"; \
	    else echo "release-1.0-rebuild $$revision: DIFFERS from the archive"; exit 1; fi; \
	done

# =============================================================================
# Release 1.1: the change of release 1.0's layouts
# =============================================================================
# Release 1.1 changes the RTL after hand-off, so each revision's layout is
# release 1.0's with a functional patch (flow/eco_change.tcl): the patch
# comes from release 1.0's synthesized netlist and the current one, mapped
# onto the netlist of the release database, and the stage applies it with
# every release cell locked in place, adds the spare-cell clusters at the
# sites of flow/spare_sites_$(REVISION).txt, and routes the changed nets
# again. The stage runs at a pinned thread count, whatever THREADS says,
# so that it repeats exactly. With LAYOUT_SOURCE=change the stage's result
# is the revision's final layout.
.PHONY: change change-check spare-sites

CHANGE_THREADS := 6
RELEASE_DIR    := $(RELEASE_1_0_BUILD)/$(REVISION)
SPARE_SITES    := flow/spare_sites_$(REVISION).txt
CHANGE_ENV      = STAGE_DIR=$(LAYOUT_DIR) REVISION=$(REVISION) THREADS=$(CHANGE_THREADS) \
                  RELEASE_DIR=$(RELEASE_DIR) ECO_PATCH=$(LAYOUT_DIR)/eco_patch.txt SPARE_SITES=$(SPARE_SITES)
PATCH_LIBS     := --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

change: $(LAYOUT_DIR)/8_eco_sized.odb $(LAYOUT_DIR)/8_eco_sized_timing.rpt

$(LAYOUT_DIR)/eco_patch.txt: $(NETLIST) $(RELEASE_1_0_BUILD)/synth/$(TOP).v $(RELEASE_DIR)/final.v \
                             $(RELEASE_DIR)/scan_order.txt scripts/eco_patch.py
	mkdir -p $(LAYOUT_DIR)
	python3 scripts/eco_patch.py --old $(RELEASE_1_0_BUILD)/synth/$(TOP).v --new $(NETLIST) \
	    --database $(RELEASE_DIR)/final.v --scan-order $(RELEASE_DIR)/scan_order.txt $(PATCH_LIBS) \
	    --work $(LAYOUT_DIR)/eco_patch --output $@ 2>&1 | tee $(LAYOUT_DIR)/eco_patch.log

$(LAYOUT_DIR)/8_eco_change.odb $(LAYOUT_DIR)/8_eco_change.def $(LAYOUT_DIR)/8_eco_change.spef \
$(LAYOUT_DIR)/8_eco_change.v &: $(LAYOUT_DIR)/eco_patch.txt $(RELEASE_DIR)/final.odb $(RELEASE_DIR)/final.spef \
                                $(RELEASE_DIR)/scan_order.txt $(SPARE_SITES) flow/eco_change.tcl flow/spares.tcl \
                                flow/common.tcl flow/corners.tcl flow/layer_rc.tcl
	$(CHANGE_ENV) $(OPENROAD) flow/eco_change.tcl 2>&1 | tee $(LAYOUT_DIR)/8_eco_change.log
	@test -f $(LAYOUT_DIR)/8_eco_change.spef

# Sizing in place and the extracted timing each read the routed change in
# a session of their own, so that the constraints see the new registers
$(LAYOUT_DIR)/8_eco_sized.odb $(LAYOUT_DIR)/8_eco_sized.def $(LAYOUT_DIR)/8_eco_sized.spef \
$(LAYOUT_DIR)/8_eco_sized.v &: $(LAYOUT_DIR)/8_eco_change.odb $(LAYOUT_DIR)/8_eco_change.spef
	$(CHANGE_ENV) ECO_STEP=size $(OPENROAD) flow/eco_change.tcl 2>&1 | tee $(LAYOUT_DIR)/8_eco_sized.log
	@test -f $(LAYOUT_DIR)/8_eco_sized.spef

$(LAYOUT_DIR)/8_eco_sized_timing.rpt: $(LAYOUT_DIR)/8_eco_sized.spef
	$(CHANGE_ENV) ECO_STEP=report $(OPENROAD) flow/eco_change.tcl 2>&1 | tee $(LAYOUT_DIR)/8_eco_change_report.log
	@test -f $@

ifeq ($(LAYOUT_SOURCE),change)
eco: $(LAYOUT_DIR)/final.odb

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef &: \
        $(LAYOUT_DIR)/8_eco_sized.odb $(LAYOUT_DIR)/8_eco_sized_timing.rpt
	for kind in odb def spef; do cp $(LAYOUT_DIR)/8_eco_sized.$$kind $(LAYOUT_DIR)/final.$$kind; done
endif

# The changed database's netlist against the current RTL's synthesized
# netlist, register by register, with the scan enable and test mode low
change-check:
	python3 scripts/eco_patch.py --old $(RELEASE_1_0_BUILD)/synth/$(TOP).v --new $(NETLIST) \
	    --check $(LAYOUT_DIR)/final.v $(PATCH_LIBS) --work $(LAYOUT_DIR)/change_check

# Spare-cluster sites of one revision, from release 1.0's database; the
# result is committed
spare-sites: $(RELEASE_DIR)/final.odb
	DATABASE=$< CLUSTERS=20 OUTPUT=$(SPARE_SITES) SOURCE="release 1.0's database of revision $(REVISION)" \
	    $(OPENROAD) -python scripts/spare_sites.py

# =============================================================================
# Metal-only change through the spare cells
# =============================================================================
# A fix after release reconnects spare cells and routes the changed nets
# again, with every cell and the fill in place. METAL_ECO_BASE is the routed
# database and METAL_ECO_CHANGE the change file. The stage runs at a pinned
# thread count, so that it repeats exactly.
.PHONY: eco-metal

METAL_ECO_THREADS := 2
METAL_ECO_BASE    ?= $(LAYOUT_DIR)/final.odb
METAL_ECO_CHANGE  ?= tests/eco_metal/trial_change.txt
METAL_ECO_DIR     := $(LAYOUT_DIR)/eco_metal
METAL_ECO_ENV      = STAGE_DIR=$(METAL_ECO_DIR) REVISION=$(REVISION) THREADS=$(METAL_ECO_THREADS) \
                     METAL_ECO_BASE=$(METAL_ECO_BASE) METAL_ECO_CHANGE=$(METAL_ECO_CHANGE)

eco-metal: $(METAL_ECO_DIR)/9_eco_metal.gds

$(METAL_ECO_DIR)/9_eco_metal.odb $(METAL_ECO_DIR)/9_eco_metal.def $(METAL_ECO_DIR)/9_eco_metal.v \
$(METAL_ECO_DIR)/9_eco_metal.spef &: $(METAL_ECO_BASE) $(METAL_ECO_CHANGE) flow/eco_metal.tcl flow/common.tcl
	mkdir -p $(METAL_ECO_DIR)
	$(METAL_ECO_ENV) $(OPENROAD) flow/eco_metal.tcl 2>&1 | tee $(METAL_ECO_DIR)/9_eco_metal.log
	@test -f $(METAL_ECO_DIR)/9_eco_metal.spef

$(METAL_ECO_DIR)/9_eco_metal.gds: $(METAL_ECO_DIR)/9_eco_metal.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(METAL_ECO_DIR)/9_eco_metal.def -rd gds_file=$@ -rd top=$(TOP) \
	    2>&1 | tee $(METAL_ECO_DIR)/9_eco_metal_gds.log
	@test -f $@
