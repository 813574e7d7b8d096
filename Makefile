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
.PHONY: gds-layers utilization reset-xcheck own-checks

# The checks read the views as they stand and never start a layout run, so a
# missing view fails its check instead of rebuilding it
FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v

GDS_LAYERS   = klayout -zz -r scripts/check_gds_layers.py -rd gds=$(LAYOUT_DIR)/final.gds
UTILIZATION  = DATABASE=$(LAYOUT_DIR)/final.odb REVISION=$(REVISION) $(OPENROAD) scripts/utilization.tcl
RESET_XCHECK = scripts/reset_xcheck.sh $(FINAL_NETLIST) $(LAYOUT_DIR)/reset_xcheck

gds-layers:
	$(GDS_LAYERS)

utilization:
	$(UTILIZATION)

reset-xcheck:
	$(RESET_XCHECK)

# The bank proof works in the revision's own folder, because make signoff
# runs both revisions' checks at once and the proof empties its folder
own-checks:
	@failed=""; \
	$(GDS_LAYERS) || failed="$$failed gds-layers"; \
	$(UTILIZATION) || failed="$$failed utilization"; \
	$(RESET_XCHECK) || failed="$$failed reset-xcheck"; \
	THREADS=$(THREADS) scripts/scan_shift_sim.sh $(LAYOUT_DIR) $(FINAL_NETLIST) || failed="$$failed scan-sim"; \
	BUILD=$(abspath $(LAYOUT_DIR)) bash formal/run.sh || failed="$$failed proof"; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL (failed:$$failed)"; exit 1; fi; \
	echo "own-checks: PASS (gds-layers, utilization, reset-xcheck, scan-sim, proof)"

# =============================================================================
# Sign-off
# =============================================================================
.PHONY: feed-points check-feed-points signoff-layout signoff-checks signoff

# IR-drop feed points of one revision, committed under signoff/
feed-points: $(LAYOUT_DIR)/3_pdn.odb
	DATABASE=$< OUTPUT=signoff/$(TOP).feed_$(REVISION).toml REVISION=$(REVISION) \
	    $(OPENROAD) scripts/gen_feed_points.tcl

check-feed-points: $(LAYOUT_DIR)/3_pdn.odb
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
# log. Revision B stitches its scan chains in revision A's order, so its
# placement waits for A's; its floorplan and global placement run beside
# A's placement. B's sign-off compares its netlist with revision A's final
# database, so the checks start once both are built.
signoff:
	@failed=""; \
	$(MAKE) synth || failed="$$failed synth"; \
	$(MAKE) $(BUILD)/a/4_place.odb REVISION=a >$(BUILD)/signoff_a.log 2>&1 & revision_a=$$!; \
	$(MAKE) $(BUILD)/b/4_gpl.odb REVISION=b >$(BUILD)/signoff_b.log 2>&1 & revision_b=$$!; \
	wait $$revision_a || failed="$$failed place-a"; \
	wait $$revision_b || failed="$$failed gpl-b"; \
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

release-1.0-unpack: $(RELEASE_1_0_BUILD)/a/final.odb $(RELEASE_1_0_BUILD)/b/final.odb

$(RELEASE_1_0_BUILD)/%/final.odb: $(RELEASE_1_0)/ntn_sync_engine_%.odb.xz $(RELEASE_1_0)/SHA256SUMS
	mkdir -p $(@D)
	xz -dc $< > $@.part
	@expected=$$(awk '$$2 == "ntn_sync_engine_$*.odb" {print $$1}' $(RELEASE_1_0)/SHA256SUMS); \
	actual=$$(sha256sum < $@.part | cut -d' ' -f1); \
	if [ -z "$$expected" ] || [ "$$expected" != "$$actual" ]; then \
	    echo "release-1.0-unpack: $* database does not match SHA256SUMS"; exit 1; fi
	mv $@.part $@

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
	done
	xz -T 4 -9 -c $(RELEASED)/synth/ntn_sync_engine.v > $(RELEASE_1_0)/ntn_sync_engine_synth.v.xz
	(cd $(RELEASED) && sha256sum a/final.odb b/final.odb a/final.v b/final.v synth/ntn_sync_engine.v) \
	    | sed -e 's# \([ab]\)/final\.\(odb\|v\)$$# ntn_sync_engine_\1.\2#' -e 's# synth/ntn_sync_engine\.v$$# ntn_sync_engine_synth.v#' \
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
