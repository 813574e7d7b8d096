# -----------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock lead and timing repair
# -----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

read_db $stage_dir/4_place.odb
read_corners
load_func_timing

set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

# =============================================================================
# SRAM clock pins off the tree
# =============================================================================
# The tree builder would balance the SRAM clock pins with the registers. They
# are taken off here and put back on an earlier tap once the tree stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm A_CLK]
        dict set srams [$inst getName] [$pin getNet]
        $pin disconnect
    }
}

# =============================================================================
# Clock trees
# =============================================================================
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters stop
# at 8 sinks and the trunks get a buffer every 200 um.
set cluster_size     8
set cluster_diameter 60
set buffer_distance  200

clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -distance_between_buffers $buffer_distance \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =============================================================================
# SRAM clock taps
# =============================================================================
# An SRAM input needs 0.85 to 1.05 ns of hold at the slow corner, more than a
# register's clock-to-output, so each SRAM clock pin goes on the tap of its
# own ungated or gated branch that leads its pipeline registers by about
# 0.6 ns. This also adds the lead to the read path.
set lead_target 0.6
set wire_delay  0.15e-3

proc clock_arrival_ns {pin_name corner} {
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
    if {![dict exists $times clk $corner]} {
        return ""
    }
    return [expr {[dict get $times clk $corner] * 1e9}]
}

# Nets reached from a clock net through buffers only, never through a gate
proc clock_taps {net} {
    set taps  [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend taps $output
                lappend queue $output
            }
        }
    }
    return $taps
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pipeline_clock_pins {sram} {
    set inputs  [get_pins -quiet [list $sram/A_ADDR* $sram/A_DIN* $sram/A_BM* $sram/A_MEN $sram/A_WEN $sram/A_REN]]
    set outputs [get_pins -quiet $sram/A_DOUT*]
    set registers [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat -trace_arcs timing] \
                          [get_fanout -from $outputs -endpoints_only -only_cells -flat -trace_arcs timing]]
    set pins {}
    foreach register $registers {
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {$clock_pin ne ""} {
            lappend pins [get_full_name $clock_pin]
        }
    }
    return $pins
}

proc mean_arrival_ns {pins corner} {
    set sum   0.0
    set count 0
    foreach pin $pins {
        set time [clock_arrival_ns $pin $corner]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

sta::worst_slack_cmd max
set pipelines {}
dict for {name net} $srams {
    dict set pipelines $name [pipeline_clock_pins $name]
}

dict for {name net} $srams {
    set inst   [$block findInst $name]
    set pin    [$inst findITerm A_CLK]
    set target [expr {[mean_arrival_ns [dict get $pipelines $name] slow] - $lead_target}]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_cost 1e9
    foreach tap [clock_taps $net] {
        set driver [net_driver $tap]
        if {$driver eq "" || [llength [$tap getITerms]] > 7} {
            continue
        }
        set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        set time [clock_arrival_ns $driver_name slow]
        if {$time eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set cost [expr {abs($time + $wire_delay * $distance - $target)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $tap
        }
    }
    if {$best eq ""} {
        error "cts: no clock tap for $name"
    }
    $pin connect $best
    puts [format "cts: %-40s on %-28s target %.3f ns" $name [$best getName] $target]
}

estimate_parasitics -placement
sta::worst_slack_cmd max

proc report_leads {} {
    global srams pipelines
    puts "cts: SRAM clock lead over its pipeline registers (ns)"
    puts [format "  %-40s %9s %9s %9s %9s" SRAM "slow" "slow min" "fast" "fast min"]
    dict for {name net} $srams {
        set row {}
        foreach corner {slow fast} {
            set sram_time [clock_arrival_ns $name/A_CLK $corner]
            set earliest 1e9
            foreach pin [dict get $pipelines $name] {
                set time [clock_arrival_ns $pin $corner]
                if {$time ne ""} {
                    set earliest [expr {min($earliest, $time)}]
                }
            }
            lappend row [expr {[mean_arrival_ns [dict get $pipelines $name] $corner] - $sram_time}] \
                [expr {$earliest - $sram_time}]
        }
        puts [format "  %-40s %9.3f %9.3f %9.3f %9.3f" $name {*}$row]
    }
}
report_leads

# =============================================================================
# Legalization and timing repair
# =============================================================================
detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean register arrival, which exists only now
set ::clock_tree_built 1
load_func_timing
estimate_parasitics -placement
report_stage 5_cts_before_repair

set hold_margin  0.05
set setup_margin 0.0
set before_repair [llength [$block getInsts]]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
puts "cts: repair added [expr {[llength [$block getInsts]] - $before_repair}] cells"

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_leads
report_stage 5_cts
puts "cts: [llength [$block getInsts]] instances, [expr {[llength [$block getInsts]] - $start_cells}] added in this stage"

write_db $stage_dir/5_cts.odb
