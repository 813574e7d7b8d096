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
# Extracted timing before the repair
# =============================================================================
# Nets that the repair changes lose their extracted parasitics. Without an
# estimate to fall back on, the resizer times them as bare pins (EST-0027)
# and trusts weak buffers on long wires, so a global route of the whole
# database gives that estimate first. Every other net keeps the scaled
# copy of its extracted SPEF.
set_corner_rc
set_routing_resources
global_route -congestion_report_file $stage_dir/7_eco_congestion_before.rpt
estimate_parasitics -global_routing
read_corner_parasitics $stage_dir/6_route.spef
report_stage 7_eco_before

set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      + [sta::max_fanout_violation_count]}]
puts [format "eco: before repair, %d slew, cap and fanout violations" $electrical]

# =============================================================================
# Repair
# =============================================================================
# Only the repaired cells may move. Every other cell is locked through
# legalisation.
set hold_margin 0.05
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100 -verbose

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

# =============================================================================
# Detailed route
# =============================================================================
# An incremental detailed route on the loaded wires and the new guides stops
# at about 17,000 violations (DRT-0206). Every signal wire is removed
# instead, and the router follows the guides of the whole design.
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
