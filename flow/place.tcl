# -----------------------------------------------------------------------------
# place.tcl : channels, scan chains, design repair and legalization
# -----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

read_db $stage_dir/4_gpl.odb
placement_setup

# =============================================================================
# Channels of the west column
# =============================================================================
# The global placer keeps each bank's update logic in the channel that its
# SRAM pins face, but it also puts gates that join two pairs there (the
# sweep return mux), whose nets then detour round the banks. Legalization
# moves each such driver out to its channel's mouth (common.tcl).
legalize

# =============================================================================
# Scan chains
# =============================================================================
# Stitched once the drivers between channels have left them
source [file dirname [info script]]/scan_stitch.tcl

# =============================================================================
# Repair and legalization
# =============================================================================
estimate_parasitics -placement
repair_design
legalize
check_placement -verbose

# New buffers and tie cells join the supply nets by the grid's rules
global_connect

estimate_parasitics -placement
report_design_area

write_db $stage_dir/4_place.odb
