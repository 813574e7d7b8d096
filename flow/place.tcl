# -----------------------------------------------------------------------------
# place.tcl : global placement and design repair
# -----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

read_db $stage_dir/3_pdn.odb
read_libraries
load_timing func

# The scan enable and test mode stay free here so that their nets are
# buffered and the shift paths repaired. Each mode's own constraints hold
# them by case analysis in the timing reports.
unset_case_analysis [get_ports {scan_en test_mode}]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.3

# =============================================================================
# Port buffers and tie cells
# =============================================================================
buffer_ports -inputs -outputs
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# =============================================================================
# Global placement
# =============================================================================
set density 0.60
set placement_options [list -density $density -routability_driven]
if {$::env(TIMING_DRIVEN)} {
    lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# =============================================================================
# Bank pair fences
# =============================================================================
# A bank's cells that the global placer left in another channel move the
# length of the column into their own fence, and all other cells move out
source [file dirname [info script]]/bank_regions.tcl
legalize

# =============================================================================
# Scan chains
# =============================================================================
# Stitched once every cell is in or out of its fence, since a chain ordered
# before that move ran 0.35 m longer in revision A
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
