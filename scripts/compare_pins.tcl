# -----------------------------------------------------------------------------
# compare_pins.tcl : revision B pins against revision A
# -----------------------------------------------------------------------------
# Usage: REFERENCE=build/a/final.odb REVISED=build/b/final.odb \
#        openroad -no_init -no_splash -exit scripts/compare_pins.tcl

proc verdict {passed message} {
    puts "compare_pins: [expr {$passed ? {PASS} : {FAIL}}] ($message)"
    exit [expr {$passed ? 0 : 1}]
}

# =============================================================================
# Databases
# =============================================================================
# Each database is read into its own dbDatabase, because read_db takes only
# one design per session.
proc load_block {variable} {
    global env
    set path [expr {[info exists env($variable)] ? $env($variable) : ""}]
    if {$path eq "" || ![file exists $path]} {
        verdict 0 "$variable: no database '$path'"
    }
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $path} message]} {
        verdict 0 "$variable: unreadable database $path: $message"
    }
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        verdict 0 "$variable: no block in $path"
    }
    puts "compare_pins: $variable $path"
    return [$chip getBlock]
}
set reference [load_block REFERENCE]
set revised   [load_block REVISED]

set dbu [$reference getDbUnitsPerMicron]
if {[$revised getDbUnitsPerMicron] != $dbu} {
    verdict 0 "database units differ: $dbu and [$revised getDbUnitsPerMicron] per um"
}

# =============================================================================
# Outline edges
# =============================================================================
# Vertical edges at the smallest and largest x are west and east, the other
# vertical edge of the L is the notch. Horizontal edges are named likewise.
proc outline {block} {
    set vector [[$block getDieAreaPolygon] getPoints]
    set points {}
    for {set i 0} {$i < [$vector size]} {incr i} {
        set point [$vector get $i]
        lappend points [list [$point getX] [$point getY]]
    }
    if {[lindex $points 0] eq [lindex $points end]} {
        set points [lrange $points 0 end-1]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set west  [tcl::mathfunc::min {*}$xs]
    set east  [tcl::mathfunc::max {*}$xs]
    set south [tcl::mathfunc::min {*}$ys]
    set north [tcl::mathfunc::max {*}$ys]

    set edges {}
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x1 y1
        lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
        if {$x1 == $x2} {
            set side [expr {$x1 == $west ? "west" : ($x1 == $east ? "east" : "notch")}]
            lappend edges [list $side vertical $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
        } else {
            set side [expr {$y1 == $south ? "south" : ($y1 == $north ? "north" : "notch top")}]
            lappend edges [list $side horizontal $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
        }
    }
    return [dict create points $points edges $edges east $east]
}

proc inside {points x y} {
    set crossings 0
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x1 y1
        lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
        if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * double($x2 - $x1) / ($y2 - $y1)} {
            incr crossings
        }
    }
    return [expr {$crossings % 2}]
}

# A pin is on an edge when one of its faces lies on that edge and its centre
# is inside the die.
proc side_of {shape box} {
    lassign $box layer x1 y1 x2 y2
    if {![inside [dict get $shape points] [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]} {
        return off
    }
    foreach edge [dict get $shape edges] {
        lassign $edge side direction position low high
        if {$direction eq "vertical" && ($x1 == $position || $x2 == $position) && $y1 >= $low && $y2 <= $high} {
            return $side
        }
        if {$direction eq "horizontal" && ($y1 == $position || $y2 == $position) && $x1 >= $low && $x2 <= $high} {
            return $side
        }
    }
    return off
}

set reference_shape [outline $reference]
set revised_shape   [outline $revised]
set east_shift [expr {[dict get $revised_shape east] - [dict get $reference_shape east]}]
set revised_core_east [[$revised getCoreArea] xMax]

# =============================================================================
# Terminals
# =============================================================================
proc terminals {block} {
    set result {}
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        dict set result [$bterm getName] [dict create supply $supply boxes [lsort $boxes]]
    }
    return $result
}
set reference_terminals [terminals $reference]
set revised_terminals   [terminals $revised]

foreach {variable terminals} [list REFERENCE $reference_terminals REVISED $revised_terminals] {
    set shapes 0
    dict for {name terminal} $terminals {
        incr shapes [llength [dict get $terminal boxes]]
    }
    if {$shapes == 0} {
        verdict 0 "$variable: no pins ([dict size $terminals] terminals, no pin shapes)"
    }
}

proc microns {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}
proc show_box {box} {
    if {$box eq ""} {
        return [format "%-9s %-41s" - -]
    }
    lassign $box layer x1 y1 x2 y2
    return [format "%-9s %-41s" $layer \
                "([microns $x1] [microns $y1]) ([microns $x2] [microns $y2])"]
}

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
}

# =============================================================================
# Names
# =============================================================================
set names [lsort -dictionary [dict keys $reference_terminals]]
foreach name $names {
    if {![dict exists $revised_terminals $name]} {
        fail "$name: only in REFERENCE"
    } elseif {[dict get $reference_terminals $name supply] != [dict get $revised_terminals $name supply]} {
        fail "$name: supply in one database, signal in the other"
    }
}
foreach name [dict keys $revised_terminals] {
    if {![dict exists $reference_terminals $name]} {
        fail "$name: only in REVISED"
    }
}

# =============================================================================
# Signal pins
# =============================================================================
set side_order {north west notch east south {notch top} off}
foreach side $side_order {
    foreach key {count unchanged moved failures} {
        set totals($side,$key) 0
    }
}

set rows {}
foreach name $names {
    set terminal [dict get $reference_terminals $name]
    if {[dict get $terminal supply]} {
        continue
    }
    set boxes [dict get $terminal boxes]
    set first [lindex $boxes 0]
    set side  [expr {$first eq "" ? "off" : [side_of $reference_shape $first]}]
    set along [expr {$first eq "" ? 0 : ($side in {north south {notch top}} ? [lindex $first 1] : [lindex $first 2])}]
    lappend rows [list [lsearch $side_order $side] $along $name $side]
}

puts ""
puts "Signal pins"
puts [format "%-22s %-6s %-51s %-51s %s" terminal side reference revised status]
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    lassign $row order along name side
    set reference_boxes [dict get $reference_terminals $name boxes]
    set revised_boxes   [expr {[dict exists $revised_terminals $name] ? [dict get $revised_terminals $name boxes] : {}}]
    incr totals($side,count)

    set problem ""
    if {[llength $reference_boxes] == 0} {
        set problem "no pin in REFERENCE"
    } elseif {$side eq "off"} {
        set problem "on no edge of REFERENCE"
    } elseif {![dict exists $revised_terminals $name]} {
        set problem "missing in REVISED"
    } elseif {[llength $revised_boxes] == 0} {
        set problem "no pin in REVISED"
    } elseif {$side eq "east"} {
        set expected [lmap box $reference_boxes {
            lassign $box layer x1 y1 x2 y2
            list $layer [expr {$x1 + $east_shift}] $y1 [expr {$x2 + $east_shift}] $y2
        }]
        set revised_side [side_of $revised_shape [lindex $revised_boxes 0]]
        if {[lindex $revised_boxes 0 0] ne [lindex $reference_boxes 0 0]} {
            set problem "layer changed"
        } elseif {$revised_side eq "off"} {
            set problem "off the revised outline"
        } elseif {$revised_side ne "east"} {
            set problem "on the $revised_side edge"
        } elseif {$revised_boxes ne $expected} {
            set problem "y or size changed"
        }
        set status [expr {$problem eq "" ? "moved with the edge" : ""}]
    } else {
        if {[lindex $revised_boxes 0 0] ne [lindex $reference_boxes 0 0]} {
            set problem "layer changed"
        } elseif {$revised_boxes ne $reference_boxes} {
            set problem "moved"
        } elseif {[side_of $revised_shape [lindex $revised_boxes 0]] ne $side} {
            set problem "off the $side edge of REVISED"
        }
        set status unchanged
    }

    if {$problem ne ""} {
        set status "FAIL $problem"
        fail "$name ($side): $problem"
        incr totals($side,failures)
    } elseif {$side eq "east"} {
        incr totals($side,moved)
    } else {
        incr totals($side,unchanged)
    }
    puts [format "%-22s %-6s %s %s %s" $name $side \
              [show_box [lindex $reference_boxes 0]] [show_box [lindex $revised_boxes 0]] $status]
    foreach extra [lrange $reference_boxes 1 end] {
        puts [format "%-22s %-6s %s" "" "" [show_box $extra]]
    }
    foreach extra [lrange $revised_boxes 1 end] {
        puts [format "%-22s %-6s %s %s" "" "" [show_box ""] [show_box $extra]]
    }
}

# =============================================================================
# Supply straps
# =============================================================================
# Straps that reach east of the revised core edge lie in the removed strip,
# so they may vanish or be cut. Every other strap must keep its whole box.
puts ""
puts "Supply straps"
puts [format "%-22s %-6s %-51s %-51s %s" terminal side reference revised status]
set supply_names {}
foreach name $names {
    if {![dict get $reference_terminals $name supply] || ![dict exists $revised_terminals $name]} {
        continue
    }
    lappend supply_names $name
    set reference_boxes [dict get $reference_terminals $name boxes]
    set revised_boxes   [dict get $revised_terminals $name boxes]
    foreach key {unchanged removed cut failures} {
        set straps($name,$key) 0
    }
    set straps($name,reference) [llength $reference_boxes]
    set straps($name,revised)   [llength $revised_boxes]
    set matched {}

    foreach box [lsort -integer -index 1 $reference_boxes] {
        lassign $box layer x1 y1 x2 y2
        set partners {}
        foreach candidate $revised_boxes {
            lassign $candidate other_layer other_x1 other_y1 other_x2 other_y2
            if {$other_layer eq $layer && $other_x1 < $x2 && $x1 < $other_x2} {
                lappend partners $candidate
            }
        }
        lappend matched {*}$partners
        set in_strip [expr {$x2 > $revised_core_east}]
        set partner  [lindex $partners 0]

        if {[llength $partners] == 1 && $partner eq $box} {
            set status unchanged
        } elseif {$in_strip && [llength $partners] == 0} {
            set status removed
        } elseif {$in_strip && [llength $partners] == 1 && [lindex $partner 1] == $x1 \
                      && [lindex $partner 3] <= $revised_core_east} {
            set status cut
        } elseif {[llength $partners] == 0} {
            set status "FAIL lost outside the strip"
        } elseif {[llength $partners] > 1} {
            set status "FAIL split into [llength $partners]"
        } elseif {[lindex $partner 1] != $x1 || [lindex $partner 3] != $x2} {
            set status "FAIL x changed"
        } else {
            set status "FAIL length changed"
        }

        set key [lindex $status 0]
        if {$key eq "FAIL"} {
            fail "$name strap at x = [microns $x1]: [lrange $status 1 end]"
            set key failures
        }
        incr straps($name,$key)
        puts [format "%-22s %-6s %s %s %s" $name strap [show_box $box] [show_box $partner] $status]
    }

    foreach box $revised_boxes {
        if {$box ni $matched} {
            fail "$name strap at x = [microns [lindex $box 1]]: only in REVISED"
            incr straps($name,failures)
            puts [format "%-22s %-6s %s %s %s" $name strap [show_box ""] [show_box $box] "FAIL only in REVISED"]
        }
    }
}

# =============================================================================
# Summary
# =============================================================================
puts ""
puts [format "Terminals: %d in REFERENCE, %d in REVISED, east edge moved by %s um, revised core edge at x = %s um" \
          [dict size $reference_terminals] [dict size $revised_terminals] [microns $east_shift] \
          [microns $revised_core_east]]
puts ""
puts [format "%-10s %6s %10s %16s %9s" side count unchanged "moved with edge" failures]
foreach side $side_order {
    if {$totals($side,count) > 0 || $side in {north west notch east south}} {
        puts [format "%-10s %6d %10d %16d %9d" $side $totals($side,count) $totals($side,unchanged) \
                  $totals($side,moved) $totals($side,failures)]
    }
}
puts ""
puts [format "%-10s %6s %8s %10s %8s %5s %9s" supply "straps A" "straps B" unchanged removed cut failures]
foreach name $supply_names {
    puts [format "%-10s %8d %8d %10d %8d %5d %9d" $name $straps($name,reference) $straps($name,revised) \
              $straps($name,unchanged) $straps($name,removed) $straps($name,cut) $straps($name,failures)]
}
if {[llength $supply_names] == 0} {
    fail "no supply terminal in both databases"
}

puts ""
foreach message $failures {
    puts "compare_pins: failure: $message"
}
if {[llength $failures] > 0} {
    verdict 0 "[llength $failures] failures"
}
verdict 1 "[dict size $reference_terminals] terminals, east pins moved by [microns $east_shift] um"
