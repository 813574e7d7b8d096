# -----------------------------------------------------------------------------
# stage.mk : functional change stage of the held ramp rates
# -----------------------------------------------------------------------------
# Each revision's release 1.0 layout gets the patch of the held ramp rates
# (flow/eco_change.tcl). The patch comes from the frozen design's synthesized
# netlist and this change's, mapped onto the netlist of the release
# database. The stage applies it with every release cell locked in place,
# adds the spare-cell clusters at the sites of spare_sites_$(REVISION).txt
# and routes the changed nets again, at CHANGE_THREADS whatever THREADS says.
HELD_RATES     := $(ECO_BUILD)/held_rates/$(REVISION)
HELD_RATES_SYN := $(ECO_BUILD)/held_rates/synth/$(TOP).v
HELD_RATES_ENV  = STAGE_DIR=$(HELD_RATES) REVISION=$(REVISION) THREADS=$(CHANGE_THREADS) \
                  RELEASE_DIR=$(LAYOUT_DIR) ECO_PATCH=$(HELD_RATES)/eco_patch.txt \
                  SPARE_SITES=eco/held_rates/spare_sites_$(REVISION).txt

$(HELD_RATES)/eco_patch.txt: $(NETLIST) $(HELD_RATES_SYN) $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.odb \
                             scripts/eco_patch.py
	mkdir -p $(HELD_RATES)
	python3 scripts/eco_patch.py --old $(NETLIST) --new $(HELD_RATES_SYN) \
	    --database $(LAYOUT_DIR)/final.v --scan-order $(LAYOUT_DIR)/scan_order.txt $(PATCH_LIBS) \
	    --work $(HELD_RATES)/eco_patch --output $@ 2>&1 | tee $(HELD_RATES)/eco_patch.log

# The release's parasitics are the final.spef that its last ECO round wrote
$(HELD_RATES)/8_eco_change.odb $(HELD_RATES)/8_eco_change.def $(HELD_RATES)/8_eco_change.spef \
$(HELD_RATES)/8_eco_change.v &: $(HELD_RATES)/eco_patch.txt $(LAYOUT_DIR)/final.odb \
                                eco/held_rates/spare_sites_$(REVISION).txt flow/eco_change.tcl flow/eco_route.tcl \
                                flow/spares.tcl flow/common.tcl flow/corners.tcl flow/layer_rc.tcl
	$(HELD_RATES_ENV) $(OPENROAD) flow/eco_change.tcl 2>&1 | tee $(HELD_RATES)/8_eco_change.log
	@test -f $(HELD_RATES)/8_eco_change.spef

# Sizing in place and the extracted timing each read the routed change in
# a session of their own, so that the constraints see the new registers
$(HELD_RATES)/8_eco_sized.odb $(HELD_RATES)/8_eco_sized.def $(HELD_RATES)/8_eco_sized.spef \
$(HELD_RATES)/8_eco_sized.v &: $(HELD_RATES)/8_eco_change.odb $(HELD_RATES)/8_eco_change.spef
	$(HELD_RATES_ENV) ECO_STEP=size $(OPENROAD) flow/eco_change.tcl 2>&1 | tee $(HELD_RATES)/8_eco_sized.log
	@test -f $(HELD_RATES)/8_eco_sized.spef

$(HELD_RATES)/8_eco_sized_timing.rpt: $(HELD_RATES)/8_eco_sized.spef
	$(HELD_RATES_ENV) ECO_STEP=report $(OPENROAD) flow/eco_change.tcl 2>&1 | tee $(HELD_RATES)/8_eco_change_report.log
	@test -f $@

$(HELD_RATES)/final.odb $(HELD_RATES)/final.def $(HELD_RATES)/final.spef &: \
        $(HELD_RATES)/8_eco_sized.odb $(HELD_RATES)/8_eco_sized_timing.rpt
	for kind in odb def spef; do cp $(HELD_RATES)/8_eco_sized.$$kind $(HELD_RATES)/final.$$kind; done

# The changed database's netlist against the change's synthesized netlist,
# register by register, with the scan enable and test mode low
.PHONY: held-rates-check held-rates-sites

held-rates-check: $(HELD_RATES)/final.v
	python3 scripts/eco_patch.py --old $(NETLIST) --new $(HELD_RATES_SYN) \
	    --check $(HELD_RATES)/final.v $(PATCH_LIBS) --work $(HELD_RATES)/change_check

# Spare-cluster sites of one revision, from its release 1.0 database; the
# result is committed
held-rates-sites: $(LAYOUT_DIR)/final.odb
	DATABASE=$< CLUSTERS=20 OUTPUT=eco/held_rates/spare_sites_$(REVISION).txt \
	    SOURCE="release 1.0's database of revision $(REVISION)" $(OPENROAD) -python scripts/spare_sites.py
