# -----------------------------------------------------------------------------
# eco.tcl : timing and electrical repair on the routed database
# -----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

read_db $stage_dir/6_route.odb
read_corners
set ::clock_tree_built 1
load_func_timing
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# =============================================================================
# Wires and fill out
# =============================================================================
# An incremental detailed route on kept wires and new guides stopped at about
# 17,000 violations (DRT-0206), and the timer refuses a repair on a routed
# database (EST-0104). Every signal wire and the fill are therefore removed,
# and the stage routes the whole design again, as the routing stage does.
remove_fillers
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco: wires of $removed nets removed"

# =============================================================================
# Global route of the routed database
# =============================================================================
# The extracted timing is reported by the extraction stage. The repair works
# on a fresh global route of the whole database instead: changed nets would
# lose their extracted parasitics and be timed as bare pins (EST-0027), and
# the timer refuses extracted and estimated nets side by side (EST-0104).
# This route follows the detours round the SRAM columns that detailed
# routing took, which the routing stage's repair did not see.
set_corner_rc
set_routing_resources
global_route -congestion_report_file $stage_dir/7_eco_congestion_before.rpt
estimate_parasitics -global_routing
report_stage 7_eco_global_before

set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      + [sta::max_fanout_violation_count]}]
puts [format "eco: before repair, %d slew, cap and fanout violations on the global route" $electrical]

# =============================================================================
# Repair
# =============================================================================
# Only the repaired cells may move. Every other cell is locked through
# legalisation.
set hold_margin  0.05
set setup_margin 0.1
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        incr changed
    }
}
puts "eco: $changed cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental -congestion_report_file $stage_dir/7_eco_congestion.rpt
estimate_parasitics -global_routing
report_stage 7_eco_global

# =============================================================================
# Detailed route
# =============================================================================
check_placement -verbose
filler_placement $fill_cells
global_connect
route_with_antenna_rounds 7_eco

write_db  $stage_dir/7_eco.odb
write_db  $stage_dir/final.odb
write_def $stage_dir/final.def

# Extraction drops the router's patches, so it comes after the database
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_corner_parasitics $stage_dir/final.spef
report_stage 7_eco
