# -----------------------------------------------------------------------------
# route.tcl : antenna cells, global and detailed routing
# -----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

read_db $stage_dir/5_cts.odb
read_corners
set ::clock_tree_built 1
load_func_timing
set_corner_rc

set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Antenna cells at the SRAM edges
# =============================================================================
# The SRAM abstracts carry no antenna values, so check_antennas cannot see a
# long net into an SRAM input or out of an SRAM output. A diode goes beside
# every such input pin and beside every gate that an SRAM output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net x y} {
    global block diode_master diodes
    set inst [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
}

# Tie cells sit close to their pins and drive from diffusion
proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] ne "SIGNAL" || [tied $net]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [$load getAvgXY] found x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "route: $diodes antenna cells at SRAM pins and their loads"
legalize
global_connect

# Soft blockages keep the channel mouths free of logic at placement, and
# repair cells may still land there
set soft_cells 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            incr soft_cells
        }
    }
}
puts "route: $soft_cells cells inside soft blockages"

# =============================================================================
# Global route
# =============================================================================
set_routing_resources

global_route -congestion_report_file $stage_dir/6_congestion.rpt -verbose

# Antenna repair moves wires to other layers and adds diodes, so it comes
# ahead of the timing repair, which then sees the routes that detailed
# routing will follow
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
estimate_parasitics -global_routing
report_stage 6_global_before_repair

# Routed clock wires move the arrivals, and nets that detour round the SRAM
# column exceed the slew limit, so design and timing are repaired again on
# global-route parasitics and the changed nets rerouted
set hold_margin 0.05
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100 -verbose
legalize
global_route -end_incremental -congestion_report_file $stage_dir/6_congestion_repair.rpt

# Nets that the repair added or rerouted get their own antenna pass
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
estimate_parasitics -global_routing
report_stage 6_global
write_db $stage_dir/6_global.odb

# Detailed routing only from a global route that keeps close to timing.
# With the fitted layer RC the global route still reads about 0.8 ns better
# than extraction, and the ECO stage has closed -1.9 ns after extraction, so
# the floor stops a broken floorplan or constraint, not a path for the ECO
set setup_floor -0.5
set global_wns [sta::worst_slack -max -corner slow]
if {$global_wns < $setup_floor} {
    error [format "route: slow setup WNS %.3f ns at global route is below %.1f ns" $global_wns $setup_floor]
}

# =============================================================================
# Fill
# =============================================================================
check_placement -verbose

filler_placement $fill_cells
global_connect

# =============================================================================
# Detailed route
# =============================================================================
route_with_antenna_rounds 6_route

# Extracted timing is reported by the ECO stage, which reads this database
write_db $stage_dir/6_route.odb
