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
# Registers that feed an SRAM or capture its output, found while the netlist
# is still as placed
proc pipeline_clock_pins {sram} {
    set inputs  [get_pins -quiet "$sram/A_ADDR* $sram/A_DIN* $sram/A_BM* $sram/A_MEN $sram/A_WEN $sram/A_REN"]
    set outputs [get_pins -quiet "$sram/A_DOUT*"]
    if {![llength $inputs] || ![llength $outputs]} {
        error "cts: no data pins found on $sram"
    }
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

# The fan-in search needs the timing graph, which a slack query builds
sta::worst_slack_cmd max
set pipelines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set pipelines [$inst getName] [pipeline_clock_pins [$inst getName]]
    }
}

# =============================================================================
# Bank clock gates beside their SRAMs
# =============================================================================
# Global placement leaves a bank's clock gate near its shared enable, up to
# 1 mm from the bank. The gate is moved into the channel in front of the
# SRAM clock pin, so that both the SRAM pin and its branch start short.
set halo_clearance 25.0

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    set driver [$pin getNet]
    set gate ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set offset [expr {round($halo_clearance * $dbu)}]
    set gate_y [expr {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin]) ? $pin_y + $offset : $pin_y - $offset}]
    $gate setLocation $pin_x $gate_y
    puts [format "cts: %-32s moved to (%.1f %.1f)" [$gate getName] [expr {$pin_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
}
legalize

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

# Registers hung on upper levels of the tree can be far from their buffer
repair_clock_nets -max_wire_length 300

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =============================================================================
# SRAM clock taps
# =============================================================================
# An SRAM input needs 0.85 to 1.05 ns of hold at the slow corner, more than a
# register's clock-to-output, so each SRAM clock pin goes on the tap of its
# own ungated or gated branch that leads its pipeline registers by about
# 0.6 ns. This also adds the lead to the read path.
set lead_target      0.6
set fast_lead_target 0.25
set wire_delay       0.15e-3
set buffer_delay     0.1
set near_distance    60.0
set sram_buffers     0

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
dict for {name net} $srams {
    set inst   [$block findInst $name]
    set pin    [$inst findITerm A_CLK]
    set target      [expr {[mean_arrival_ns [dict get $pipelines $name] slow] - $lead_target}]
    set fast_target [expr {[mean_arrival_ns [dict get $pipelines $name] fast] - $fast_lead_target}]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_cost 1e9
    foreach tap [clock_taps $net] {
        set driver [net_driver $tap]
        if {$driver eq "" || [llength [$tap getITerms]] > 7} {
            continue
        }
        set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        set time      [clock_arrival_ns $driver_name slow]
        set fast_time [clock_arrival_ns $driver_name fast]
        if {$time eq "" || $fast_time eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $near_distance} {
            set time      [expr {$time + $buffer_delay}]
            set fast_time [expr {$fast_time + $buffer_delay / 2.0}]
        }
        set cost [expr {abs($time + $wire_delay * $distance - $target) \
                        + abs($fast_time + $wire_delay / 2.0 * $distance - $fast_target)}]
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

    # A far tap reaches the pin through a buffer of its own, which keeps the
    # SRAM clock slew low
    set driver [net_driver $best]
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    puts [format "cts: %-40s tap driver %.0f um away" $name $distance]
    if {$distance > $near_distance} {
        incr sram_buffers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_buffer_$sram_buffers]
        set branch [odb::dbNet_create $block sram_clock_$sram_buffers]
        $branch setSigType CLOCK
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $best
        [$buffer findITerm X] connect $branch
        $pin disconnect
        $pin connect $branch
    }
}
legalize
estimate_parasitics -placement

# =============================================================================
# Delay ahead of short gated branches
# =============================================================================
# A bank gate sits beside its SRAM, so the branch below it may be too short
# for the lead. A buffer then goes between the gate and the rest of its
# loads, which delays the bank's registers and not the SRAM.
set lead_floor     0.5
set delay_master   sg13g2_buf_4
set delay_buffers  0

proc sram_lead {name corner} {
    global pipelines
    return [expr {[mean_arrival_ns [dict get $pipelines $name] $corner] - [clock_arrival_ns $name/A_CLK $corner]}]
}

for {set round 0} {$round < 2} {incr round} {
    sta::worst_slack_cmd max
    set changed 0
    dict for {name net} $srams {
        set pin [[$block findInst $name] findITerm A_CLK]
        set tap [$pin getNet]
        set driver [net_driver $tap]
        if {$driver ne "" && [string match sram_clock_buffer_* [[$driver getInst] getName]]} {
            set pin [[$driver getInst] findITerm A]
            set tap [$pin getNet]
            set driver [net_driver $tap]
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        if {[sram_lead $name slow] >= $lead_floor} {
            continue
        }
        incr delay_buffers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] sram_lead_buffer_$delay_buffers]
        set branch [odb::dbNet_create $block sram_lead_$delay_buffers]
        $branch setSigType CLOCK
        lassign [$driver getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach load [$tap getITerms] {
            if {[$load isInputSignal] && $load ne $pin} {
                $load disconnect
                $load connect $branch
            }
        }
        [$buffer findITerm A] connect $tap
        [$buffer findITerm X] connect $branch
        set changed 1
    }
    if {!$changed} {
        break
    }
    legalize
    estimate_parasitics -placement
}
puts "cts: $sram_buffers SRAM clock buffers, $delay_buffers delay buffers ahead of gated branches"

proc report_leads {} {
    global srams pipelines
    sta::worst_slack_cmd max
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
# Port registers near the mean arrival
# =============================================================================
# Port budgets count from the mean register arrival, and sign-off holds the
# registers on port paths within 0.5 ns of it. Most registers sit behind a
# clock gate, which the tree does not balance against the ungated port
# registers, so these arrive up to 0.65 ns early at the slow corner. A delay
# cell goes between each leaf net and its early port registers.
set port_window    0.25
set port_aim       0.1
set port_delays    0
set data_inputs    {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk hclk rst_n hresetn scan_en test_mode}} {
        lappend data_inputs $port
    }
}

proc port_register_pins {inputs} {
    set registers [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat -trace_arcs timing] \
                          [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat -trace_arcs timing]]
    set pins {}
    foreach register $registers {
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {$clock_pin ne "" && [clock_arrival_ns [get_full_name $clock_pin] slow] ne ""} {
            lappend pins [get_full_name $clock_pin]
        }
    }
    return [lsort -unique $pins]
}

proc early_port_groups {pins mean} {
    global block port_window port_aim
    set groups {}
    foreach pin $pins {
        set time [clock_arrival_ns $pin slow]
        if {$time eq "" || $time >= $mean - $port_window} {
            continue
        }
        lassign [split $pin /] inst_name
        set iterm [[$block findInst $inst_name] findITerm CLK]
        dict lappend groups [[$iterm getNet] getName] [list $iterm [expr {$mean - $port_aim - $time}]]
    }
    return $groups
}

# A clock buffer or delay cell at (x, y) driven from net input
proc clock_cell {master name net_name input x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block $net_name]
    $output setSigType CLOCK
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $output
}

# Slow-corner delay of each cell ahead of a leaf. A delay cell drives only a
# buffer, since its own output slew on a leaf of eight registers reaches
# 0.26 ns at the slow corner.
set port_delay_cells {sg13g2_dlygate4sd3_1 0.85 sg13g2_dlygate4sd1_1 0.50 sg13g2_buf_2 0.15}
set port_leaf_master sg13g2_buf_4

sta::worst_slack_cmd max
set port_pins [port_register_pins $data_inputs]
puts "cts: [llength $port_pins] clk port registers"
for {set round 0} {$round < 3} {incr round} {
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival clk slow]
    set groups [early_port_groups $port_pins $mean]
    puts [format "cts: round %d, mean clk arrival %.3f ns, %d leaf nets with early port registers" \
              $round $mean [dict size $groups]]
    if {![dict size $groups]} {
        break
    }
    dict for {net_name loads} $groups {
        set need 1e9
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign $load iterm delay
            set need [expr {min($need, $delay)}]
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set master ""
        dict for {name delay} $port_delay_cells {
            if {$delay <= $need + 0.05} {
                set master $name
                break
            }
        }
        if {$master eq ""} {
            continue
        }
        incr port_delays
        set x [expr {$sum_x / [llength $loads]}]
        set y [expr {$sum_y / [llength $loads]}]
        set branch [clock_cell $master port_clock_delay_$port_delays port_clock_$port_delays [$block findNet $net_name] $x $y]
        if {[string match sg13g2_dlygate* $master]} {
            set branch [clock_cell $port_leaf_master port_clock_buffer_$port_delays port_clock_leaf_$port_delays $branch $x $y]
        }
        foreach load $loads {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $branch
        }
    }
    legalize
    estimate_parasitics -placement
}

proc report_port_skew {pins} {
    sta::worst_slack_cmd max
    foreach corner {slow fast} {
        set mean [mean_clock_arrival clk $corner]
        set worst 0.0
        set over 0
        foreach pin $pins {
            set offset [expr {abs([clock_arrival_ns $pin $corner] - $mean)}]
            set worst [expr {max($worst, $offset)}]
            if {$offset > 0.5} {
                incr over
            }
        }
        puts [format "cts: %-4s clk port registers within %.3f ns of the mean %.3f ns, %d over 0.5 ns" \
                  $corner $worst $mean $over]
    }
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
    }
    puts [format "cts: clk port register clock slew up to %.3f ns at the slow corner" $slew]
}
puts "cts: $port_delays delay cells ahead of port registers"
report_port_skew $port_pins

# =============================================================================
# Legalization and timing repair
# =============================================================================
legalize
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

legalize
check_placement -verbose
global_connect

estimate_parasitics -placement
report_leads
report_port_skew $port_pins
report_stage 5_cts
puts "cts: [llength [$block getInsts]] instances, [expr {[llength [$block getInsts]] - $start_cells}] added in this stage"

write_db $stage_dir/5_cts.odb
