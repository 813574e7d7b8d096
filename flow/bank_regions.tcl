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
# and nothing else, and every other cell stays out of it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  20.0
set mouth_reach 150.0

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

set members {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set owner [owner_of $inst]
    if {$owner ne "other"} {
        dict lappend members $owner $inst
    }
}

# =============================================================================
# One fence for each facing pair
# =============================================================================
# Pairs are found by query: two banks of one column, MX below R0. The fence
# is the channel between their halos, from the core edge to the halo on the
# mouth's side and 150 um beyond, and holds both banks' logic.
set banks {}
dict for {name bank} $macro_bank {
    set box [[$block findInst $name] getBBox]
    lappend banks [list $bank [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$block findInst $name] getOrient]]
}
set banks [lsort -integer -index 2 [lsort -integer -index 1 $banks]]
set core [$block getCoreArea]
set fenced 0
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
    # The fence reaches past the channel's mouth into the centre of the arm,
    # where the placer puts the bank logic nearest the crossbar
    set x1 [expr {$lx1 - round($halo * $dbu)}]
    set x2 [expr {$lx2 + round($halo * $dbu)}]
    if {$lx1 - [$core xMin] < [$core xMax] - $lx2} {
        set x2 [expr {$x2 + round($mouth_reach * $dbu)}]
    } else {
        set x1 [expr {$x1 - round($mouth_reach * $dbu)}]
    }
    set x1 [expr {max([$core xMin], $x1)}]
    set x2 [expr {min([$core xMax], $x2)}]
    set y1 [expr {$ly2 + round($halo * $dbu)}]
    set y2 [expr {$uy1 - round($halo * $dbu)}]
    set name "bank_pair_${lower_bank}_${upper_bank}"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    # The detailed placer takes a region's cells from its group
    set group [odb::dbGroup_create $region $name]

    set cells 0
    set area 0.0
    foreach bank [list $lower_bank $upper_bank] {
        if {![dict exists $members $bank]} {
            continue
        }
        foreach inst [dict get $members $bank] {
            $region addInst $inst
            $group addInst $inst
            incr cells
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set region_area [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
    puts [format "bank_regions: %-18s (%8.2f %8.2f) to (%8.2f %8.2f) %5d cells %8.0f um2, %4.1f %% of the fence" \
              $name [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
              [expr {$y2 / double($dbu)}] $cells $area [expr {100.0 * $area / $region_area}]]
    incr fenced
}
if {$fenced != 4} {
    error "bank_regions: found $fenced facing bank pairs, expected 4"
}
