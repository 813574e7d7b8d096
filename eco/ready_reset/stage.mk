# -----------------------------------------------------------------------------
# stage.mk : metal-only stage of the prediction ready flag
# -----------------------------------------------------------------------------
# Each revision's release 1.1 layout gets the gate of the ready flag through
# one spare NAND2 and one spare inverter, by metal only, with the change file
# of the revision. The changed nets are routed from Metal1 to Metal4, so the
# masks from Via4 up stay as released. The scan chains stay as release 1.1
# stitched them.
READY_RESET      := $(ECO_BUILD)/ready_reset/$(REVISION)
READY_RESET_BASE := $(ECO_BUILD)/held_rates/$(REVISION)

$(eval $(call metal_change,$(READY_RESET),$(READY_RESET_BASE)/final.odb,eco/ready_reset/change_$(REVISION).txt,Metal4))

$(READY_RESET)/final.odb $(READY_RESET)/final.def $(READY_RESET)/final.spef $(READY_RESET)/scan_chains.rpt &: \
        $(READY_RESET)/9_eco_metal.odb $(READY_RESET_BASE)/final.odb
	for kind in odb def spef; do cp $(READY_RESET)/9_eco_metal.$$kind $(READY_RESET)/final.$$kind; done
	cp $(READY_RESET_BASE)/scan_chains.rpt $(READY_RESET)/scan_chains.rpt
