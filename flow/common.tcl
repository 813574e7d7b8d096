# -----------------------------------------------------------------------------
# common.tcl : kit views and settings for every stage
# -----------------------------------------------------------------------------
set top       ntn_sync_engine
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set stage_dir $::env(STAGE_DIR)
set revision  $::env(REVISION)
file mkdir $stage_dir

set_thread_count $::env(THREADS)

# =============================================================================
# Kit views
# =============================================================================
set bank_master   RM_IHPSG13_1P_512x64_c2_bm_bist
set buffer_master RM_IHPSG13_1P_256x32_c2_bm_bist

set tech_lef  $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef \
                    $sram_root/lef/$bank_master.lef \
                    $sram_root/lef/$buffer_master.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $sram_root/lib/${bank_master}_slow_1p08V_125C.lib \
                    $sram_root/lib/${buffer_master}_slow_1p08V_125C.lib]

proc read_libraries {} {
    global slow_libs
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

# =============================================================================
# Layers
# =============================================================================
set signal_layers  Metal1-Metal5
set supply_layers  {Metal5 TopMetal1}

# Cells that repair and placement must not pick
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# =============================================================================
# Timing setup
# =============================================================================
# A constraint that matches nothing only warns, so any warning stops the run
proc load_timing {mode} {
    global platform
    source $platform/setRC.tcl
    tee -quiet -variable messages [list read_sdc constraints/$mode.sdc]
    puts -nonewline $messages
    if {[regexp {\[(WARNING|ERROR) } $messages]} {
        error "constraints/$mode.sdc: warnings while reading"
    }
}

# Placement stages: the scan enable and test mode stay free so that their
# nets are buffered and the shift paths repaired. Each mode's own
# constraints hold them by case analysis in the timing reports.
proc placement_setup {} {
    global dont_use_cells signal_layers
    read_libraries
    load_timing func
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers
    set_global_routing_layer_adjustment $signal_layers 0.3
}

# =============================================================================
# Routing
# =============================================================================
# Plain fill only: the decap cells break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Metal2 is kept least crowded, since detailed routing slows most there
proc set_routing_resources {} {
    global signal_layers
    set_routing_layers -signal $signal_layers -clock $signal_layers
    set_global_routing_layer_adjustment Metal1 0.65
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# Routed detours can exceed the antenna ratio that the global route
# predicted. Diodes go in with the fill taken out, and the router then
# repairs only what changed. A net still over the ratio after a round that
# gave it a diode gets new wires, and after that a buffer beside each pin
# over the ratio, so that the long wire ends at the buffer's larger input
# (buf_8, 0.725 um2 of gate against 0.181 for most inputs; one still over
# grows to buf_16). In run channels_1 the bank clock gates' enable net kept
# a Metal2 ratio of 477 (limit 200) through three diodes and a new route,
# and 277 with a buf_4. A violation left
# after the last round fails the stage, with the database kept for a look.

# The nets of an antenna report, each with its pins over the ratio
proc antenna_pins {report} {
    set pins {}
    set net ""
    set stream [open $report r]
    while {[gets $stream line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            dict set pins $net {}
        } elseif {$net ne "" && [regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            dict lappend pins $net $pin
        }
    }
    close $stream
    return $pins
}

# A buffer beside the pin takes over the net's long wire, and drives the pin
# from a net of its own
proc buffer_antenna_pin {net_name pin} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
        error "buffer_antenna_pin: cannot read pin $pin"
    }
    set inst  [$block findInst [string map {\\ ""} $inst_name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
    }
    set net   [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "buffer_antenna_pin: $pin or $net_name not found"
    }
    # A buffer of an earlier round that is still over the ratio grows
    if {[string match antenna_buffer_* [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        return $inst
    }
    set index [llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $master antenna_buffer_$index]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block antenna_buffer_${index}_net]
    set iterm [$inst findITerm $term]
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    return $buffer
}

proc antenna_rounds {stage rounds {strikes {}}} {
    global stage_dir fill_cells
    set block [ord::get_db_block]
    set report $stage_dir/${stage}_antenna.rpt
    set round 0
    set violations [check_antennas -report_file $report]
    while {$violations > 0 && $round < $rounds} {
        incr round
        set pins [antenna_pins $report]
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
        set reroute {}
        set buffer_pins {}
        dict for {name net_pins} $pins {
            dict incr strikes $name
            if {[dict get $strikes $name] >= 2} {
                lappend reroute $name
            }
            if {[dict get $strikes $name] >= 3} {
                foreach pin $net_pins {
                    lappend buffer_pins $name $pin
                }
            }
        }
        if {[llength $reroute] > 0} {
            global_route -start_incremental
            foreach {name pin} $buffer_pins {
                buffer_antenna_pin $name $pin
            }
            detailed_placement
            foreach name $reroute {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            global_route -end_incremental
            puts "$stage: round $round routes [llength $reroute] nets again, with [expr {[llength $buffer_pins] / 2}] buffers: [join $reroute {, }]"
        }
        check_placement -verbose
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $stage_dir/${stage}_drc.rpt -verbose 1
        set violations [check_antennas -report_file $report]
    }
    puts "$stage: $round antenna rounds after detailed routing, $violations nets over the ratio"
    if {$violations > 0} {
        write_db $stage_dir/${stage}_antenna_failed.odb
        error "$stage: $violations nets over the antenna ratio after $round rounds"
    }
}

proc route_with_antenna_rounds {stage} {
    global stage_dir
    detailed_route -output_drc $stage_dir/${stage}_drc.rpt -verbose 1
    antenna_rounds $stage 3
}

# =============================================================================
# Channels of the west column
# =============================================================================
# Metal5, the one signal layer over the banks, runs east to west, so a net
# from one channel of the west column to another detours east round the
# banks. Each channel keeps the logic of its own two banks, and a cell that
# drives a net into another channel leaves for the mouth of its own. Only
# the driver moves: its inputs then run from its channel to the mouth, and
# its output from the mouth into the other channel, which is the route that
# the router would have taken. A macro's output is fixed, so there the
# loads in other channels move instead. Scan inputs (SCD) do not count,
# since a scan hop carries data only while shifting.

# Each channel as {x1 y1 x2 y2} in database units: from the core's west
# edge to the halo east of the banks, between two facing banks (MX below
# R0) of the west column
proc column_channels {} {
    if {[info exists ::column_channels]} {
        return $::column_channels
    }
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set halo  [expr {round(20.0 * $dbu)}]
    set core  [$block getCoreArea]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {^banks\\?\[} [$inst getName]]} {
            set box [$inst getBBox]
            lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
        }
    }
    set west [lindex [lsort -integer -index 0 $banks] 0 0]
    set column [lsort -integer -index 1 [lmap bank $banks {
        if {[lindex $bank 0] != $west} { continue }
        set bank
    }]]
    set channels {}
    for {set index 0} {$index + 1 < [llength $column]} {incr index} {
        lassign [lindex $column $index] ax1 ay1 ax2 ay2 orient_a
        lassign [lindex $column [expr {$index + 1}]] bx1 by1 bx2 by2 orient_b
        if {$orient_a eq "MX" && $orient_b eq "R0"} {
            lappend channels [list [$core xMin] $ay2 [expr {$ax2 + $halo}] $by1]
        }
    }
    if {[llength $channels] != 3} {
        error "column_channels: found [llength $channels] channels in the west column, expected 3"
    }
    set ::column_channels $channels
    return $channels
}

proc channel_at {x y} {
    set index 0
    foreach channel [column_channels] {
        lassign $channel x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return $index
        }
        incr index
    }
    return -1
}

proc channel_of_iterm {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
    } else {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [channel_at $x $y]
}

# Moves every cell that drives a net into another channel to its own
# channel's mouth, clearance um clear of the halo, and returns how many
# moved
proc evict_channel_drivers {{clearance 5.0}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set channels [column_channels]
    set evicted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pins {}
        set driver ""
        set driver_channel -1
        set in_channels {}
        # Scan data and antenna diodes follow the chain and the router, not
        # the data flow. In run signoff_3 a diode beside a scan input in
        # another channel had the ECO stage move an SRAM capture register
        # 919 um to the mouth, off its clock leaf.
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD" || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            set channel [channel_of_iterm $iterm]
            if {$channel < 0} {
                continue
            }
            dict set in_channels $channel 1
            lappend pins [list $iterm $channel]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                set driver_channel $channel
            }
        }
        if {[dict size $in_channels] < 2 || $driver_channel < 0} {
            continue
        }
        if {![[[$driver getInst] getMaster] isBlock]} {
            dict set evicted [[$driver getInst] getName] $driver_channel
            continue
        }
        foreach pin $pins {
            lassign $pin iterm channel
            if {$channel != $driver_channel && ![[[$iterm getInst] getMaster] isBlock]} {
                dict set evicted [[$iterm getInst] getName] $channel
            }
        }
    }
    dict for {name channel} $evicted {
        set inst [$block findInst $name]

        # Once the clock tree stands a register stays on its leaf
        if {[info exists ::clock_tree_built] && [[$inst getMaster] isSequential]} {
            puts "channels: register $name drives a net out of channel $channel and stays, since the clock tree is built"
            dict unset evicted $name
            continue
        }
        # A cell that an ECO locked moves too, and counts as changed there
        if {[$inst getPlacementStatus] in {FIRM COVER}} {
            error "evict_channel_drivers: $name is [$inst getPlacementStatus] in channel $channel"
        }
        $inst setPlacementStatus PLACED
        set x2 [lindex $channels $channel 2]
        $inst setLocation [expr {$x2 + round($clearance * $dbu)}] [lindex [$inst getLocation] 1]
    }
    return [dict size $evicted]
}

# Every legalization first moves the cells that drive a net between two
# channels out to their mouth, and looks again once the detailed placer has
# settled them, since it may push them back into a crowded mouth (in an ECO
# the mouth is full of locked cells). Pass N moves the cells left over
# 5 + 20 N^2 um clear of the halo.
proc legalize {} {
    set evicted [evict_channel_drivers]
    set total $evicted
    detailed_placement
    set pass 1
    while {$pass < 5} {
        set evicted [evict_channel_drivers [expr {5.0 + 20.0 * $pass * $pass}]]
        if {$evicted == 0} {
            break
        }
        incr total $evicted
        detailed_placement
        incr pass
    }
    puts "channels: $total cells that drove a net between channels moved to their mouth in $pass passes"
    if {$evicted > 0} {
        error "legalize: $evicted cells still drive a net between channels after $pass passes"
    }
}
