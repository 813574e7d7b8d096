# -----------------------------------------------------------------------------
# bank_regions.tcl : fence regions for each bank pair's own logic
# -----------------------------------------------------------------------------
# Sourced by place.tcl after global placement. The fences bind at
# legalization only. Given them before, the global placer took each fence's
# free area as negative (GPL-0302, density -0.02) and diverged (GPL-0307),
# so it places every cell freely and the detailed placer moves each bank's
# cells into its fence and all others out.
#
# Without these regions the placer spread the update logic of one bank over
# other pairs' channels, and a net between two channels of the west column
# can only run east round the banks (Metal5, the one layer over them, runs
# east to west). Each channel therefore holds the logic of its own two banks
# and no cell that connects to another pair.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  20.0

# =============================================================================
# Owner of every register and macro
# =============================================================================
# A register belongs to bank N when its output net carries the bank's
# hierarchical name or when it captures the bank's SRAM output.
proc net_bank {net} {
    if {[regexp {^banks\\?\[(\d+)\\?\]\.} [$net getName] -> bank]} {
        return $bank
    }
    return ""
}

set sink_owner {}
set macro_bank {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[regexp {^banks\\?\[(\d+)\\?\]\.} [$inst getName] -> bank]} {
            dict set sink_owner [$inst getName] $bank
            dict set macro_bank [$inst getName] $bank
        } else {
            dict set sink_owner [$inst getName] other
        }
    }
}
set captures {}
dict for {name bank} $macro_bank {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            dict set captures [[$load getInst] getName] $bank
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set owner other
    if {[dict exists $captures [$inst getName]]} {
        set owner [dict get $captures [$inst getName]]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [net_bank $net] ne ""} {
            set owner [net_bank $net]
        }
    }
    dict set sink_owner [$inst getName] $owner
}

# =============================================================================
# Owner of every gate, from the registers and macros that it feeds
# =============================================================================
# A gate belongs to bank N when every path forward from it ends at bank N's
# registers or SRAM. Anything else (the sweep return mux, the crossbar, scan)
# stays outside the channels.
set gate_owner {}
proc owner_of {inst} {
    global sink_owner gate_owner
    set name [$inst getName]
    if {[dict exists $sink_owner $name]} {
        return [dict get $sink_owner $name]
    }
    if {[dict exists $gate_owner $name]} {
        return [dict get $gate_owner $name]
    }
    dict set gate_owner $name other
    set owners {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            dict set owners other 1
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                dict set owners [owner_of [$load getInst]] 1
            }
        }
    }
    set owner [expr {[dict size $owners] == 1 ? [lindex [dict keys $owners] 0] : "other"}]
    dict set gate_owner $name $owner
    return $owner
}

# =============================================================================
# Facing pairs and their fences
# =============================================================================
# Pairs are found by query: two banks of one column, MX below R0. The fence
# is the channel between their halos, from the core edge to the halo on the
# mouth's side. A fence reaching 150 um past the mouth pushed other logic
# out of the centre and cost revision B 0.5 ns of setup at the clock tree.
set banks {}
dict for {name bank} $macro_bank {
    set box [[$block findInst $name] getBBox]
    lappend banks [list $bank [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$block findInst $name] getOrient]]
}
set banks [lsort -integer -index 2 [lsort -integer -index 1 $banks]]
set core  [$block getCoreArea]
set pairs {}
foreach lower $banks {
    lassign $lower lower_bank lx1 ly1 lx2 ly2 lower_orient
    if {$lower_orient ne "MX"} {
        continue
    }
    set above [lsort -integer -index 2 [lmap other $banks {
        if {[lindex $other 1] != $lx1 || [lindex $other 2] <= $ly2} { continue }
        set other
    }]]
    if {[llength $above] == 0 || [lindex $above 0 5] ne "R0"} {
        continue
    }
    lassign [lindex $above 0] upper_bank ux1 uy1 ux2 uy2 upper_orient
    set x1 [expr {max([$core xMin], $lx1 - round($halo * $dbu))}]
    set x2 [expr {min([$core xMax], $lx2 + round($halo * $dbu))}]
    set y1 [expr {$ly2 + round($halo * $dbu)}]
    set y2 [expr {$uy1 - round($halo * $dbu)}]
    set pair "bank_pair_${lower_bank}_${upper_bank}"
    dict set pairs $pair [list $x1 $y1 $x2 $y2]
    dict set pair_of_bank $lower_bank $pair
    dict set pair_of_bank $upper_bank $pair
}
if {[dict size $pairs] != 4} {
    error "bank_regions: found [dict size $pairs] facing bank pairs, expected 4"
}

# =============================================================================
# Members of each fence
# =============================================================================
# Every cell that the global placer put inside a pair's fence stays there,
# unless it connects to a cell of another pair. A cell belongs to a pair by
# its fan-out (above) or by the fence it lies in. Only cells that join two
# pairs, such as the sweep return mux, move out, and the fences otherwise
# hold the placement that the global placer found.
set owner_pair {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set owner [owner_of $inst]
    if {$owner ne "other"} {
        dict set owner_pair [$inst getName] [dict get $pair_of_bank $owner]
    }
}

proc pair_at {inst} {
    global pairs
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {pair fence} $pairs {
        lassign $fence x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return $pair
        }
    }
    return ""
}

# Pairs of the cells that share a net with this one, scan inputs and
# broadcast nets left out
proc neighbour_pairs {inst} {
    global member owner_pair
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 32} {
            continue
        }
        foreach other $pins {
            set name [[$other getInst] getName]
            if {[$other getInst] eq $inst || [[$other getMTerm] getName] eq "SCD"} {
                continue
            }
            if {[dict exists $member $name]} {
                dict set found [dict get $member $name] 1
            } elseif {[dict exists $owner_pair $name]} {
                dict set found [dict get $owner_pair $name] 1
            }
        }
    }
    return [dict keys $found]
}

set member {}
set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set pair [pair_at $inst]
    if {$pair ne ""} {
        lappend placed [list $inst $pair]
        dict set member [$inst getName] $pair
    }
}
set dropped 1
set moved 0
while {$dropped > 0} {
    set dropped 0
    foreach entry $placed {
        lassign $entry inst pair
        set name [$inst getName]
        if {[dict exists $member $name] && [lsearch -exact -not [neighbour_pairs $inst] $pair] >= 0} {
            dict unset member $name
            incr dropped
        }
    }
    incr moved $dropped
}
puts "bank_regions: [dict size $member] cells stay in their fence, $moved that connect to another pair move out"

# =============================================================================
# Regions
# =============================================================================
dict for {pair fence} $pairs {
    lassign $fence x1 y1 x2 y2
    set region [odb::dbRegion_create $block $pair]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    # The detailed placer takes a region's cells from its group
    set group [odb::dbGroup_create $region $pair]
    set cells 0
    set area 0.0
    dict for {name owner} $member {
        if {$owner ne $pair} {
            continue
        }
        set inst [$block findInst $name]
        $region addInst $inst
        $group addInst $inst
        incr cells
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set region_area [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
    puts [format "bank_regions: %-18s (%8.2f %8.2f) to (%8.2f %8.2f) %5d cells %8.0f um2, %4.1f %% of the fence" \
              $pair [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
              [expr {$y2 / double($dbu)}] $cells $area [expr {100.0 * $area / $region_area}]]
}
