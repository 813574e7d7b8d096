# -----------------------------------------------------------------------------
# stage.mk : metal-only stage of the report registers' reset
# -----------------------------------------------------------------------------
# Each revision's release 1.2 layout gets the report registers' RESET_B pins
# held high, by metal only, with the change file of the revision. The
# changed nets are routed from Metal1 to Metal4, so the masks from Via4 up
# stay as released. The scan chains stay as release 1.1 stitched them.
REPORT_HOLD      := $(ECO_BUILD)/report_hold/$(REVISION)
REPORT_HOLD_BASE := $(ECO_BUILD)/ready_reset/$(REVISION)

$(eval $(call metal_change,$(REPORT_HOLD),$(REPORT_HOLD_BASE)/final.odb,eco/report_hold/change_$(REVISION).txt,Metal4))

$(REPORT_HOLD)/final.odb $(REPORT_HOLD)/final.def $(REPORT_HOLD)/final.spef $(REPORT_HOLD)/scan_chains.rpt &: \
        $(REPORT_HOLD)/9_eco_metal.odb $(REPORT_HOLD_BASE)/final.odb
	for kind in odb def spef; do cp $(REPORT_HOLD)/9_eco_metal.$$kind $(REPORT_HOLD)/final.$$kind; done
	cp $(REPORT_HOLD_BASE)/scan_chains.rpt $(REPORT_HOLD)/scan_chains.rpt

# Change file of one revision, from its release 1.2 database; the result is
# committed
.PHONY: report-hold-change

report-hold-change: $(REPORT_HOLD_BASE)/final.odb scripts/report_hold_change.py
	DATABASE=$< REVISION=$(REVISION) REGISTERS=165 OUTPUT=eco/report_hold/change_$(REVISION).txt \
	    $(OPENROAD) -python scripts/report_hold_change.py
