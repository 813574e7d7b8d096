# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# -----------------------------------------------------------------------------
# Sourced by place.tcl after global placement, ahead of repair and
# legalization, so that repair buffers the new chain wires.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
# Port buffers drive the long wire between a port and its chain end
set buffer [[ord::get_db] findMaster sg13g2_buf_4]

set clk_chains   {0 1 2 3 4 5 6}
set hclk_chains  {7}
set band_height  10.0

# Synchronizer stages, by the register names that sync_bit, toggle_sync and
# reset_sync give their flops
set sync_pattern {(synchronizer|receiver|clk_reset)\.(first_stage|second_stage|delay_stage|edge_stage|data_out)$}

# =============================================================================
# Clock domain and position of every scan flop
# =============================================================================
proc clock_root {net} {
    for {set depth 0} {$depth < 10000} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*gcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc center {object} {
    global dbu
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set flops(clk)  {}
set flops(hclk) {}
set sync_flops  {}
set roots       {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $clock_net]} {
        dict set roots $clock_net [clock_root $clock_net]
    }
    set domain [dict get $roots $clock_net]
    if {$domain ni {clk hclk}} {
        error "scan_stitch: [$inst getName] is clocked from '$domain', not clk or hclk"
    }
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "[$inst getName]_q"]
        [$inst findITerm Q] connect $q_net
    }
    if {[regexp $sync_pattern [$q_net getName]]} {
        lappend sync_flops $inst
    }
    lappend flops($domain) [list $inst {*}[center $inst]]
}

# The second stage of sync_bit takes the name of the net it drives, so it is
# found as the only flop behind a first stage
foreach inst $sync_flops {
    if {![string match *.first_stage [[[$inst findITerm Q] getNet] getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set next [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$next getMaster] getName]] \
                && $next ni $sync_flops} {
            lappend sync_flops $next
        }
    }
}
foreach inst $sync_flops {
    set is_sync([$inst getName]) 1
}
puts "scan_stitch: [llength $flops(clk)] clk flops, [llength $flops(hclk)] hclk flops, [llength $sync_flops] synchronizer stages"

# =============================================================================
# Order by location
# =============================================================================
# A chain runs up the west half of its region and back down the east half
# in bands, so that both ends lie at the south edge where the scan ports are.
proc serpentine {entries upward} {
    global band_height
    set bands {}
    foreach entry $entries {
        dict lappend bands [expr {int(floor([lindex $entry 2] / $band_height))}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    set order {}
    set flip 0
    foreach band $keys {
        set row [lsort -real -index 1 [dict get $bands $band]]
        if {$flip} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set flip [expr {!$flip}]
    }
    return $order
}

proc loop_order {entries} {
    set sorted [lsort -real -index 1 $entries]
    set half   [expr {([llength $sorted] + 1) / 2}]
    return [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] \
                   [serpentine [lrange $sorted $half end] 0]]
}

# Synchronizer stages keep away from both chain ends: the nearest ordinary
# flop inside the chain moves out to the end instead
proc clear_ends {order} {
    global is_sync
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        if {![info exists is_sync([[lindex $order $i 0] getName])]} {
            break
        }
    }
    if {$i < 0} {
        error "scan_stitch: a chain holds only synchronizer stages"
    }
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    for {set i 0} {$i <= $last} {incr i} {
        if {![info exists is_sync([[lindex $order $i 0] getName])]} {
            break
        }
    }
    return [concat [list [lindex $order $i]] [lreplace $order $i $i]]
}

# Each domain is cut into regions of equal count from west to east, and
# the chains take them in the order of their ports along the south edge
proc port_x {name} {
    global block
    return [lindex [center [$block findBTerm $name]] 0]
}

set chains {}
foreach {domain numbers} [list clk $clk_chains hclk $hclk_chains] {
    set entries [lsort -real -index 1 $flops($domain)]
    set count   [llength $numbers]
    set total   [llength $entries]
    set by_port [lsort -real -index 1 [lmap number $numbers {list $number [port_x "scan_in\[$number\]"]}]]
    for {set region 0} {$region < $count} {incr region} {
        set first [expr {$region * $total / $count}]
        set last  [expr {($region + 1) * $total / $count - 1}]
        set number [lindex $by_port $region 0]
        dict set chains $number [list $domain [clear_ends [loop_order [lrange $entries $first $last]]]]
    }
}

# =============================================================================
# Order of another revision
# =============================================================================
# Revision B is revision A refitted, and takes A's chain order (SCAN_ORDER
# names the file that A's placement wrote), so that one set of test
# patterns serves both. Every scan flop must appear once, in its own clock
# domain.
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne ""} {
    set domain_of {}
    foreach domain {clk hclk} {
        foreach entry $flops($domain) {
            dict set domain_of [[lindex $entry 0] getName] $domain
        }
    }
    set stream [open $::env(SCAN_ORDER) r]
    set given {}
    set seen {}
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set names  [lassign $line number domain]
        set order {}
        foreach name $names {
            if {![dict exists $domain_of $name]} {
                error "scan_stitch: $::env(SCAN_ORDER) names $name, which is no scan flop here"
            }
            if {[dict get $domain_of $name] ne $domain || [dict exists $seen $name]} {
                error "scan_stitch: $name is in chain $number on $domain, clocked from [dict get $domain_of $name] or seen twice"
            }
            dict set seen $name 1
            set inst [$block findInst $name]
            lappend order [list $inst {*}[center $inst]]
        }
        dict set given $number [list $domain $order]
    }
    close $stream
    if {[dict size $seen] != [dict size $domain_of] || [lsort [dict keys $given]] ne [lsort [dict keys $chains]]} {
        error "scan_stitch: $::env(SCAN_ORDER) holds [dict size $seen] of [dict size $domain_of] scan flops in chains [lsort [dict keys $given]]"
    }
    set chains $given
    puts "scan_stitch: chain order read from $::env(SCAN_ORDER)"
}

# The order as stitched, for a revision that refits this one
set stream [open $stage_dir/scan_order.txt w]
puts $stream "# Generated by flow/scan_stitch.tcl: chain, clock, flops from scan_in to scan_out"
foreach number [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $number] domain order
    puts $stream [concat $number $domain [lmap entry $order {[lindex $entry 0] getName}]]
}
close $stream

# =============================================================================
# Stitching
# =============================================================================
proc port_buffer {name port} {
    global block buffer dbu
    set inst [odb::dbInst_create $block $buffer $name]
    set core [$block getCoreArea]
    lassign [center $port] x y
    set x [expr {min(max(int($x * $dbu), [$core xMin]), [$core xMax] - [$buffer getWidth])}]
    set y [expr {min(max(int($y * $dbu), [$core yMin]), [$core yMax] - [$buffer getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Port nets left from the RTL: scan_out is tied low there, and synthesis
# may share that net with other constant loads
proc free_output_port {port} {
    global block
    set net [$port getNet]
    if {$net eq "NULL"} {
        return
    }
    $port disconnect
    set loads   0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach inst $drivers {
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    } elseif {[$net getName] eq [$port getName]} {
        $net rename "[$port getName]_constant"
    }
}

set report [open $stage_dir/scan_chains.rpt w]
puts $report "# Generated by flow/scan_stitch.tcl"
puts $report [format "%-6s %-6s %7s  %-28s %s" chain clock length first last]
foreach number [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $number] domain order

    set input_port  [$block findBTerm "scan_in\[$number\]"]
    set output_port [$block findBTerm "scan_out\[$number\]"]

    # scan input buffer
    set input_net [$input_port getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$number\]"]
        $input_port connect $input_net
    }
    set input_buffer [port_buffer "scan_in_buffer_$number" $input_port]
    [$input_buffer findITerm A] connect $input_net
    set data_net [odb::dbNet_create $block "scan_in_$number"]
    [$input_buffer findITerm X] connect $data_net

    # flops in order
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $data_net
        set data_net [[$inst findITerm Q] getNet]
    }

    # scan output buffer
    free_output_port $output_port
    set output_net [odb::dbNet_create $block "scan_out\[$number\]"]
    $output_port connect $output_net
    set output_buffer [port_buffer "scan_out_buffer_$number" $output_port]
    [$output_buffer findITerm A] connect $data_net
    [$output_buffer findITerm X] connect $output_net

    set first [[lindex $order 0 0] getName]
    set last  [[lindex $order end 0] getName]
    puts $report [format "%-6d %-6s %7d  %-28s %s" $number $domain [llength $order] $first $last]
    puts [format "scan_stitch: chain %d on %-4s %5d flops" $number $domain [llength $order]]
}
close $report

# =============================================================================
# Scan enable
# =============================================================================
# Every scan flop and clock gate must see scan_en, through buffers and an
# even number of inverters
proc enable_root {net} {
    set inverted 0
    for {set depth 0} {$depth < 10000} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "" : [$bterm getName]}]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                    set next [[$inst findITerm A] getNet]
                    set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
                }
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

set loose {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master] && ![string match sg13g2_slgcp* $master]} {
        continue
    }
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} {
        lappend loose [$inst getName]
        continue
    }
    if {![dict exists $roots $net]} {
        dict set roots $net [enable_root $net]
    }
    if {[dict get $roots $net] ne "scan_en"} {
        lappend loose [$inst getName]
    }
}
if {[llength $loose] > 0} {
    error "scan_stitch: [llength $loose] scan enables do not come from scan_en, such as [lrange $loose 0 4]"
}
