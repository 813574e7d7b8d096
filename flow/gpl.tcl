# -----------------------------------------------------------------------------
# gpl.tcl : port buffers, tie cells and global placement
# -----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

read_db $stage_dir/3_pdn.odb
placement_setup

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

write_db $stage_dir/4_gpl.odb
