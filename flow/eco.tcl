# -----------------------------------------------------------------------------
# eco.tcl : timing and electrical repair on the routed database
# -----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

# Each round reads the database and the SPEF of the stage before it (round
# 1: the routing stage, round 2: round 1) and writes its own. Extraction
# drops the router's patches from the wires in memory, so a round routes
# once and extracts only after its database is written; the next round
# starts in a session of its own.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round == 1} {
    set eco_input 6_route
} else {
    set eco_input 7_eco_[expr {$eco_round - 1}]
}
set eco_output 7_eco_$eco_round
puts "eco: round $eco_round from $eco_input"
read_db $stage_dir/$eco_input.odb
read_corners
set ::clock_tree_built 1
load_func_timing
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Two ways to route the repair. "incremental" keeps the routed wires, times
# the repair on the extracted parasitics and routes only the nets of cells
# that changed or moved. "full" removes every wire and routes the design
# again from a fresh global route, on which the repair is timed. A full
# global route on kept wires rewrites every net's guides, and the router
# then stopped at about 17,000 violations, so the incremental way starts the
# global router incrementally and leaves the other nets' guides alone.
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "incremental"}]
if {$eco_route ni {full incremental}} {
    error "eco: ECO_ROUTE is '$eco_route', not full or incremental"
}
puts "eco: $eco_route route"
# Round 2 of run channels_1 (revision A) repaired to +0.105 ns on span
# loads and came out at -0.010 ns once routed and extracted, a gap of
# 0.115 ns, so the setup margin covers it
set hold_margin  0.05
set setup_margin 0.15

# Wire capacitance for each net that the repair added, which has no
# parasitics: its pins' half perimeter, a fifth more for detours, at the
# platform's signal wire capacitance and the slow corner's scale
proc load_new_nets {known} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set per_um [expr {1.73072e-4 * 1.2 * 1.12}]
    set loaded 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $known [$net getName]] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} {
            continue
        }
        set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
                         + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net eq ""} {
            error "load_new_nets: the timer does not know net [$net getName]"
        }
        set_load [expr {$span * $per_um}] $sta_net
        incr loaded
    }
    return $loaded
}

# Upsizes the driver of every net that breaks a slew or capacitance limit
# by one drive strength of its family (buf_1 to buf_2, and so on), and
# returns how many it changed. Sizing adds no net, so nothing goes untimed.
proc size_up_drivers {} {
    set block [ord::get_db_block]
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> inst_name term]} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL" || [set iterm [$inst findITerm $term]] eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "size_up_drivers: cannot find pin $inst_name/$term"
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
                dict set drivers [[$other getInst] getName] [$other getInst]
            }
        }
    }
    set sized 0
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
            continue
        }
        foreach next {2 4 8 16} {
            if {$next <= $drive} {
                continue
            }
            set bigger [[ord::get_db] findMaster ${family}_$next]
            if {$bigger ne "NULL"} {
                $inst swapMaster $bigger
                incr sized
                break
            }
        }
    }
    return $sized
}

# Puts a buffer beside each gate that drives a long net on a path within
# the slack limit, so that the gate drives only the buffer's input and the
# buffer the routed wire. Many gates of the library have no larger drive
# (nand3_1 is the only nand3), and the repair's own buffering cannot split a
# routed net (RSZ-0075, makeBufferedNet failed), so in run channels_1 gates
# such as these drove 60 to 120 fF at 0.7 to 0.9 ns on revision A's last
# path. The routed net keeps its name and wires, now driven by the buffer,
# and the gate gets a new net a few microns long. The gates are found on
# the extracted timing at the start of the round, since a pin swap of the
# round's repair is timed on stale parasitics.
proc weak_drivers {slack_limit} {
    set block [ord::get_db_block]
    tee -quiet -variable text [list report_checks -path_delay max -corner slow -slack_max $slack_limit \
                                   -group_path_count 100 -endpoint_path_count 1 -format full \
                                   -fields {cap slew fanout} -digits 3]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s+\d+\s+([0-9.]+)\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} \
                  $line -> capacitance delay inst_name term master]} {
            continue
        }
        if {$capacitance < 0.03 || $delay < 0.35 || [regexp {^sg13g2_(buf|inv)_} $master]} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "weak_drivers: cannot find cell $inst_name"
        }
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        dict set drivers [$inst getName] [list $inst $term $capacitance]
    }
    return $drivers
}

# Returns how many buffers it added
proc isolate_drivers {drivers} {
    set block [ord::get_db_block]
    set added 0
    dict for {name entry} $drivers {
        lassign $entry inst term capacitance
        set net [[$inst findITerm $term] getNet]
        lassign [[$inst findITerm $term] getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        set buffer [expr {$capacitance < 0.08 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL" || $sta_net eq ""} {
            error "isolate_drivers: the timer does not know net [$net getName]"
        }
        insert_buffer -buffer_cell $buffer -net $sta_net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_isolate_${::eco_round}_$added -net_name eco_isolate_net_${::eco_round}_$added
        puts [format "eco: %s (%s) drove %.3f pF, now through %s" $name [[$inst getMaster] getName] $capacitance $buffer]
        incr added
    }
    return $added
}

# The worst pin of each limit and corner. The violator list and the
# violation counts of the timer leave out an SRAM output pin over its
# capacitance limit (run signoff_4, revision B: 64.17 fF against 64 on a
# read data pin), while the worst-pin report shows it, so the rounds read
# that report too.
proc worst_limit_violations {} {
    set pins {}
    foreach check {max_slew max_capacitance} {
        foreach corner {slow fast} {
            tee -quiet -variable text [list report_check_types -$check -corner $corner]
            foreach line [split $text "\n"] {
                if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
                    lappend pins [list $check $corner $pin]
                }
            }
        }
    }
    return $pins
}

# An SRAM output pin cannot be sized, so a pin over its limit drives a
# buffer beside it, and the buffer drives the routed wire. Only an RE
# buffer's read data may take one (2.19 ns of setup slack on the pin of run
# signoff_4); a bank's read path must stay bare wire, so a bank pin over a
# limit stops the stage.
proc buffer_macro_outputs {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    set seen {}
    while {$added < 32} {
        set target ""
        foreach violation [worst_limit_violations] {
            lassign $violation check corner pin_name
            if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term]} {
                error "buffer_macro_outputs: cannot read pin $pin_name"
            }
            set inst [$block findInst [string map {\\ ""} $inst_name]]
            if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || [dict exists $seen $pin_name]} {
                continue
            }
            set iterm [$inst findITerm [string map {\\ ""} $term]]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            if {[[$inst getMaster] getName] ne $::buffer_master} {
                error "buffer_macro_outputs: $pin_name is over its $check limit at $corner, and a bank's read data takes no buffer"
            }
            set target [list $pin_name $check $corner $iterm]
            break
        }
        if {$target eq ""} {
            break
        }
        lassign $target pin_name check corner iterm
        dict set seen $pin_name 1
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_macro_${::eco_round}_$added -net_name eco_macro_net_${::eco_round}_$added
        puts "eco: $pin_name over its $check limit at $corner, now drives sg13g2_buf_4"
        incr added
    }
    return $added
}

# A cell's master, place and the net on each pin, so that a pin swap
# counts as a change and its nets are routed again
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [cell_state $inst]
    }
    return $states
}

# The nets of every cell that was added, resized or moved, and of a cell
# that only had a pin moved to another net (a buffer or delay cell in
# front of it, or a pin swap) just the moved pins' nets. A delay cell at
# one SRAM input otherwise sent all of the macro's 150 or so nets to the
# router again.
proc nets_to_route {before changed} {
    set nets {}
    foreach inst $changed {
        set name [$inst getName]
        set same_cell 0
        set old_nets {}
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] old_master old_location old_nets
            set same_cell [expr {$old_master eq [[$inst getMaster] getName] && $old_location eq [$inst getLocation]}]
        }
        set index 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && (!$same_cell || [lindex $old_nets $index] ne [$net getName])} {
                dict set nets [$net getName] $net
            }
            incr index
        }
    }
    return $nets
}

# Only the repaired cells may move. Every other cell is locked through
# legalisation.
proc legalize_changed {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
            if {![[$inst getMaster] isBlock]} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    puts "eco: [llength $changed] cells added or resized"
    legalize
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    return $changed
}

if {$eco_route eq "full"} {
    # =========================================================================
    # Wires and fill out
    # =========================================================================
    # Every signal wire and the fill are removed, and the stage routes the
    # whole design again, as the routing stage does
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

    # =========================================================================
    # Global route of the routed database
    # =========================================================================
    # The repair works on a fresh global route of the whole database:
    # changed nets would otherwise be timed as bare pins (EST-0027), and the
    # timer refuses extracted and estimated nets side by side (EST-0104).
    # This route follows the detours round the SRAM columns that detailed
    # routing took, which the routing stage's repair did not see.
    set_corner_rc
    set_routing_resources
    global_route -congestion_report_file $stage_dir/${eco_output}_congestion_before.rpt
    estimate_parasitics -global_routing
    report_stage ${eco_output}_global_before

    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                          + [sta::max_fanout_violation_count]}]
    puts [format "eco: before repair, %d slew, cap and fanout violations on the global route" $electrical]

    # =========================================================================
    # Repair
    # =========================================================================
    set before [cell_states]

    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose

    legalize_changed $before
    global_route -end_incremental -congestion_report_file $stage_dir/${eco_output}_congestion.rpt
    estimate_parasitics -global_routing
    report_stage ${eco_output}_global
} else {
    # =========================================================================
    # Repair on the extracted parasitics
    # =========================================================================
    # New nets carry no parasitics and are timed as bare pins (EST-0027), so
    # the margins take up what the timer misses on them.
    read_corner_parasitics $stage_dir/$eco_input.spef
    report_stage ${eco_output}_extracted_before
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                          + [sta::max_fanout_violation_count] + [llength [worst_limit_violations]]}]
    set worst_setup [sta::worst_slack -max -corner slow]
    set worst_hold  [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
    puts [format "eco: round %d starts at setup %.4f ns, hold %.4f ns, %d slew, cap and fanout violations" \
              $eco_round $worst_setup $worst_hold $electrical]
    if {$eco_round > 1 && $electrical == 0 && $worst_setup >= 0.0 && $worst_hold >= 0.0} {
        # Nothing left for this round: its output is its input
        puts "eco: round $eco_round has nothing to repair"
        # A copy keeps its source's time, which make may then take as older
        # than its input, so the copies are stamped now
        write_db $stage_dir/$eco_output.odb
        file copy -force $stage_dir/$eco_input.spef $stage_dir/$eco_output.spef
        write_db $stage_dir/final.odb
        write_def $stage_dir/final.def
        file copy -force $stage_dir/$eco_input.spef $stage_dir/final.spef
        foreach copy [list $eco_output.spef final.spef] {
            file mtime $stage_dir/$copy [clock seconds]
        }
        exit 0
    }
    remove_fillers
    set_routing_resources
    set before [cell_states]
    if {$eco_round >= 3} {
        # The last rounds size: the repairs of earlier rounds added buffers
        # that came out overloaded once routed, so these add no net that
        # spans more than a few microns
        global_route -start_incremental
        for {set pass 1} {$pass <= 3} {incr pass} {
            set sized [size_up_drivers]
            puts "eco: pass $pass upsized $sized drivers of nets over a slew or capacitance limit"
            if {$sized == 0} {
                break
            }
        }
        set weak [weak_drivers 0.05]
        repair_timing -setup -setup_margin 0.03 -sequence "sizeup,swap" -repair_tns 100 -verbose

        # A buffer that the round before put beside a gate speeds its short
        # paths too. Delay cells sit at the endpoints, on short nets.
        if {$worst_hold < 0.0} {
            repair_timing -hold -hold_margin $hold_margin -verbose
        }

        # The timer keeps the routed net's parasitics on the gate's pin
        # after a buffer goes in, so the buffers come last and are judged
        # on the next round's extraction
        set isolated [isolate_drivers $weak]
        puts "eco: $isolated gates on paths within 0.05 ns of failing now drive through a buffer"
        set buffered [buffer_macro_outputs]
        puts "eco: $buffered SRAM output pins over a limit now drive a buffer"
        set changed [legalize_changed $before]
        set nets [nets_to_route $before $changed]
        foreach net [dict values $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "eco: [llength $changed] cells resized or added, [dict size $nets] nets to route"
        global_route -end_incremental -congestion_report_file $stage_dir/${eco_output}_congestion.rpt
    } else {
        set known_nets {}
        foreach net [$block getNets] {
            dict set known_nets [$net getName] 1
        }

        # A new net is timed on an estimate, and in run channels_1 the
        # repairs' buf_1 drove long routed wires at 1.3 to 1.9 ns, so new
        # buffers are buf_2 or larger
        set_dont_use sg13g2_buf_1
        global_route -start_incremental
        repair_design -slew_margin 20 -cap_margin 20
        repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
        set changed [legalize_changed $before]

        # The new nets had no wire at all in that repair: in runs channels_1 the
        # buffers that one round added drove up to 453 fF once routed. Each new
        # net now gets the wire capacitance of its pins' span, and the design is
        # repaired again on it.
        set loaded [load_new_nets $known_nets]
        set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                              + [sta::max_fanout_violation_count]}]
        puts [format "eco: %d new nets loaded by their span, %d slew, cap and fanout violations, setup %.4f ns" \
                  $loaded $electrical [sta::worst_slack -max -corner slow]]
        repair_design -slew_margin 20 -cap_margin 20
        repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
        set changed [legalize_changed $before]

        # =====================================================================
        # Wires of the changed cells out
        # =====================================================================
        # The router keeps every other wire and routes only the nets left
        # without one
        set nets [nets_to_route $before $changed]
        set removed 0
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr removed
            }
        }
        puts "eco: wires of $removed nets removed, [dict size $nets] nets to route"
        global_route -end_incremental -congestion_report_file $stage_dir/${eco_output}_congestion.rpt
    }
}

# =============================================================================
# Detailed route
# =============================================================================
check_placement -verbose
filler_placement $fill_cells
global_connect
route_with_antenna_rounds $eco_output

write_db  $stage_dir/$eco_output.odb
write_db  $stage_dir/final.odb
write_def $stage_dir/final.def

# Extraction drops the router's patches, so it comes after the database
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$eco_output.spef
file copy -force $stage_dir/$eco_output.spef $stage_dir/final.spef
read_corner_parasitics $stage_dir/$eco_output.spef
report_stage $eco_output
