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
# One scaled copy of the routed database's SPEF for each corner
read_corner_parasitics $stage_dir/6_route.spef
report_stage 7_eco_before

set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      + [sta::max_fanout_violation_count]}]
puts [format "eco: before repair, %d slew, cap and fanout violations" $electrical]

# =============================================================================
# Repair
# =============================================================================
# Only the repaired cells may move. Every other cell is locked through
# legalisation, so that its routed wires stay valid.
set hold_margin 0.05
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_resources

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100 -verbose

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets of every cell that was added, resized or moved lose their wires
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $stage_dir/7_eco_congestion.rpt

# =============================================================================
# Antennas, fill and detailed route
# =============================================================================
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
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
