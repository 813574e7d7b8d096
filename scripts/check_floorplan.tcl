# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# -----------------------------------------------------------------------------
# Usage: DATABASE=FILE.odb REVISION=a openroad -exit scripts/check_floorplan.tcl
# Exits 1 on any miss.

set database $::env(DATABASE)
set revision $::env(REVISION)
set misses 0

proc miss {message} {
    global misses
    puts "check_floorplan: MISS $message"
    incr misses
}
proc note {message} {
    puts "check_floorplan: $message"
}

if {![file exists $database]} {
    puts "check_floorplan: MISS no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Targets
# =============================================================================
set utilization_limit [dict get {a 49.0 b 55.0} $revision]
set aspect            1.6
set notch_width       0.40
set notch_height      0.45
set free_ratio_b      [expr {49.0 / 55.0}]
set min_halo          20.0
set min_channel       120.0
set min_centre        200.0
set east_clearance    50.0
set signal_top        Metal5
set supply_layers     {Metal1 Metal5 TopMetal1}
set tolerance         0.01

set expected_sides {
    {^sample_in_}                                               notch {Metal3}
    {^sample_out_}                                              west  {Metal3}
    {^(hsel|haddr|htrans|hwrite|hsize|hwdata|hready)(\[|$)}     north {Metal2 Metal4}
    {^(hrdata|hreadyout|hresp|irq)(\[|$)}                       north {Metal2 Metal4}
    {^(result_|timer_)}                                         north {Metal2 Metal4}
    {^(clk|rst_n|hclk|hresetn)$}                                north {Metal2 Metal4}
    {^gnss_}                                                    east  {Metal3}
    {^(scan_en|test_mode|scan_in|scan_out)(\[|$)}               south {Metal2 Metal4}
}

# Flow settings, as the stage scripts take them
set env(STAGE_DIR) [file dirname $database]
set env(THREADS)   [expr {[info exists env(THREADS)] ? $env(THREADS) : 1}]
source [file dirname [info script]]/../flow/common.tcl
if {$signal_layers ne "Metal1-$signal_top"} {
    miss "flow routes signals on $signal_layers, not Metal1-$signal_top"
}
if {[lsort $supply_layers] ne [lsort {Metal5 TopMetal1}]} {
    miss "flow supply layers are $supply_layers"
}
set supply_layers {Metal1 Metal5 TopMetal1}

# =============================================================================
# Outline
# =============================================================================
proc polygon_points {polygon} {
    global dbu
    set vector [$polygon getPoints]
    set points {}
    for {set i 0} {$i < [$vector size]} {incr i} {
        set point [$vector get $i]
        lappend points [list [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]]
    }
    if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
        set points [lrange $points 0 end-1]
    }
    return $points
}

set points [polygon_points [$block getDieAreaPolygon]]
set die [$block getDieArea]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
if {[llength $points] != 6} {
    miss "die has [llength $points] vertices, not the 6 of an L"
    puts "check_floorplan: FAIL (no L-shaped outline to check against)"
    exit 1
}
if {1} {
    set xs [lsort -unique -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -unique -real [lmap point $points {lindex $point 1}]]
    set notch_x [lindex $xs 1]
    set notch_y [lindex $ys 1]
    if {[lsearch -exact $points [list $die_right 0.0]] >= 0 || [lsearch -exact $points [list $notch_x $notch_y]] < 0} {
        miss "the cut corner of the L is not the south-east one"
    }
}
set width [expr {$notch_x / (1.0 - $notch_width)}]
set checks [list \
        "aspect W/H"          [expr {$width / $die_height}]           $aspect \
        "notch height / H"    [expr {$notch_y / $die_height}]         $notch_height]
if {$revision eq "a"} {
    lappend checks "east edge / W" [expr {$die_right / $width}] 1.0
}
foreach {name value target} $checks {
    if {abs($value - $target) > $tolerance * $target} {
        miss [format "%s is %.4f, target %.4f" $name $value $target]
    }
}
note [format "outline W %.2f um, H %.2f um, notch %.2f x %.2f um, east edge %.2f um (revision %s)" \
          $width $die_height [expr {$width - $notch_x}] $notch_y $die_right $revision]

proc in_notch {x1 y1 x2 y2} {
    global notch_x notch_y
    return [expr {$x2 > $notch_x + 1e-6 && $y1 < $notch_y - 1e-6}]
}

# =============================================================================
# Utilization, as free core area over standard cells
# =============================================================================
set core_area 0.0
set core_points [polygon_points [$block getCoreAreaPolygon]]
set count [llength $core_points]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $core_points $i] ax ay
    lassign [lindex $core_points [expr {($i + 1) % $count}]] bx by
    set core_area [expr {$core_area + ($ax * $by - $bx * $ay) / 2.0}]
}
set core_area [expr {abs($core_area)}]

set cell_area  0.0
set macro_area 0.0
set macros {}
set cells  {}
set plain_flops 0
set scan_flops  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set name [$master getName]
    if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $name]} {
        incr plain_flops
    }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# Revision B gives up a strip of the upper arm for its full height, so that
# its free area is 49/55 of revision A's
# The core polygon follows the rows, so only its extremes are taken
set core_xs      [lmap point $core_points {lindex $point 0}]
set core_ys      [lmap point $core_points {lindex $point 1}]
set core_left    [tcl::mathfunc::min {*}$core_xs]
set core_right   [tcl::mathfunc::max {*}$core_xs]
set core_bottom  [tcl::mathfunc::min {*}$core_ys]
set core_top     [tcl::mathfunc::max {*}$core_ys]
set core_notch_x [tcl::mathfunc::max {*}[lmap point $core_points {
    if {[lindex $point 1] != $core_bottom} { continue }
    lindex $point 0
}]]
set core_notch_y [tcl::mathfunc::min {*}[lmap point $core_points {
    if {[lindex $point 0] != $core_right} { continue }
    lindex $point 1
}]]
set arm_height   [expr {$core_top - $core_notch_y}]
set strip        [expr {$width - $die_right}]
set free_area    [expr {$core_area - $macro_area}]
set free_area_a  [expr {$free_area + $strip * $arm_height}]
set east_b       [expr {$width - $free_area_a * (1.0 - $free_ratio_b) / $arm_height}]
if {$revision eq "b"} {
    set east_b $die_right
    set ratio [expr {$free_area / $free_area_a}]
    if {abs($ratio - $free_ratio_b) > $tolerance * $free_ratio_b} {
        miss [format "revision B free area is %.4f of revision A's, target %.4f" $ratio $free_ratio_b]
    }
    note [format "revision B strip %.2f um, free area %.1f %% of revision A's" $strip [expr {100.0 * $ratio}]]
}

note [format "utilization %.1f %% (cells %.0f um2, core %.0f um2, macros %.0f um2), limit %.1f %%" \
          $utilization $cell_area $core_area $macro_area $utilization_limit]
if {$utilization > $utilization_limit} {
    miss [format "utilization %.1f %% over %.1f %%" $utilization $utilization_limit]
}

# =============================================================================
# Macros: orientation, grid, halo, channels
# =============================================================================
set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    lappend boxes [list $name $x1 $y1 $x2 $y2 $orient [[$inst getMaster] getName]]
    if {$orient ni {R0 MX}} {
        miss "macro $name is $orient, not R0 or MX"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        miss "macro $name is off the 5 nm manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "macro $name is not fixed"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        miss "macro $name has no halo"
    } else {
        foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
            if {$side < $min_halo * $dbu} {
                miss [format "macro %s halo %.2f um under %.0f um" $name [expr {$side / double($dbu)}] $min_halo]
                break
            }
        }
    }
    if {$x1 < $core_left || $y1 < $core_bottom || $x2 > $core_right || $y2 > $core_top
        || ($x2 > $core_notch_x && $y1 < $core_notch_y)} {
        miss "macro $name lies outside the core"
    }
}
foreach first $boxes {
    foreach second $boxes {
        lassign $first  name_a ax1 ay1 ax2 ay2 orient_a master_a
        lassign $second name_b bx1 by1 bx2 by2 orient_b master_b
        if {$name_a eq $name_b || $ax2 <= $bx1 || $bx2 <= $ax1} {
            continue
        }
        if {$ay1 < $by2 && $by1 < $ay2} {
            if {[string compare $name_a $name_b] < 0} {
                miss "macros $name_a and $name_b overlap"
            }
            continue
        }
        # a below b: a channel when a's pins face up (MX) or b's face down (R0)
        if {$ay2 <= $by1 && $master_a eq $master_b && ($orient_a eq "MX" || $orient_b eq "R0")} {
            set gap [expr {$by1 - $ay2}]
            set limit [expr {[string match *512x64* $master_a] ? $min_channel : 2 * $min_halo}]
            if {$gap < $limit} {
                miss [format "pin channel between %s and %s is %.2f um, under %.0f um" $name_a $name_b $gap $limit]
            }
        }
    }
}
note "[llength $macros] macros, orientations [lsort -unique [lmap box $boxes {lindex $box 5}]]"

# Centre of the upper arm, between the west column's halo and the east pair's
set banks      [lsearch -all -inline -glob -index 6 $boxes *512x64*]
set column_x   [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 1}]]
set column     [lsort -real -index 2 [lsearch -all -inline -exact -real -index 1 $banks $column_x]]
set east_pair  [lsearch -all -inline -not -exact -real -index 1 $banks $column_x]
if {[llength $column] != 6 || [llength $east_pair] != 2} {
    miss "[llength $column] banks in the west column and [llength $east_pair] east of it, not 6 and 2"
} else {
    set column_east [tcl::mathfunc::max {*}[lmap box $column {lindex $box 3}]]
    set pair_west   [tcl::mathfunc::min {*}[lmap box $east_pair {lindex $box 1}]]
    set centre      [expr {$pair_west - $min_halo - ($column_east + $min_halo)}]
    note [format "upper arm centre %.2f um wide between the halos" $centre]
    if {$centre < $min_centre} {
        miss [format "upper arm centre %.2f um wide, under %.0f um" $centre $min_centre]
    }
}

# =============================================================================
# Nets between channels of the west column
# =============================================================================
# Metal5, the one signal layer over the banks, runs east to west, so a net
# from one channel to another detours east round the banks. Each listed net
# is a miss when its driver sits in a channel. A net driven from outside the
# column (a broadcast to the banks) is only listed, and so is a scan hop
# from one channel to the next, which carries data only while shifting.
set channels {}
for {set index 0} {$index + 1 < [llength $column]} {incr index} {
    lassign [lindex $column $index] name_a ax1 ay1 ax2 ay2 orient_a
    lassign [lindex $column [expr {$index + 1}]] name_b bx1 by1 bx2 by2 orient_b
    if {$orient_a eq "MX" && $orient_b eq "R0"} {
        lappend channels [list $ax1 $ay2 [expr {$ax2 + $min_halo}] $by1]
    }
}
proc channel_of {x y} {
    global channels
    set index 0
    foreach channel $channels {
        lassign $channel x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return $index
        }
        incr index
    }
    return -1
}
set crossing_nets 0
set broadcast_nets 0
set scan_hops 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pin_channels {}
    set scan_channels {}
    set driver_channel -1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set scan_pin [expr {[[$iterm getMTerm] getName] eq "SCD"}]
        if {[[$inst getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x y
        } else {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set channel [channel_of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        if {$channel < 0} {
            continue
        }
        if {$scan_pin} {
            dict set scan_channels $channel 1
            continue
        }
        dict set pin_channels $channel 1
        if {[$iterm isOutputSignal]} {
            set driver_channel $channel
        }
    }
    if {[dict size $pin_channels] < 2} {
        if {[dict size [dict merge $pin_channels $scan_channels]] > 1} {
            incr scan_hops
        }
        continue
    }
    set listed [format "net %s has pins in channels %s" [$net getName] [join [lsort [dict keys $pin_channels]] ,]]
    if {$driver_channel >= 0} {
        incr crossing_nets
        miss "$listed, driven from channel $driver_channel"
    } else {
        incr broadcast_nets
        note "$listed, driven from outside the column"
    }
}
note "[llength $channels] column channels: $crossing_nets nets driven across channels, $broadcast_nets broadcasts into several, $scan_hops scan hops"

# =============================================================================
# Keep-outs: notch, die, macro halos
# =============================================================================
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    if {![$inst isPlaced]} {
        miss "cell [$inst getName] is not placed"
        incr intruders
        continue
    }
    if {$x1 < 0 || $y1 < 0 || $x2 > $die_right || $y2 > $die_height || [in_notch $x1 $y1 $x2 $y2]} {
        miss "cell [$inst getName] lies outside the L"
        incr intruders
    }
    foreach macro $boxes {
        lassign $macro name mx1 my1 mx2 my2
        if {$x2 > $mx1 - $min_halo && $x1 < $mx2 + $min_halo && $y2 > $my1 - $min_halo && $y1 < $my2 + $min_halo} {
            miss "cell [$inst getName] within $min_halo um of macro $name"
            incr intruders
        }
    }
    if {$intruders > 20} {
        miss "more than 20 cells in keep-outs, stopped listing"
        break
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_notch [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]} {
        miss "row [$row getName] enters the notch"
    }
}
# Rows under a macro would carry Metal1 rails into its own Metal1
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
    }
}
set covered_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macro_insts {
        set macro [$inst getBBox]
        if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
            incr covered_rows
            if {$covered_rows <= 3} {
                miss "row [$row getName] runs under [$inst getName]"
            }
            break
        }
    }
}
if {$covered_rows > 3} {
    miss "[expr {$covered_rows - 3}] more rows run under macros"
}
note "[llength $cells] placed cells checked against notch and halos"

# =============================================================================
# Pins: sides, layers, clearance from the revision B edge
# =============================================================================
proc pin_side {x1 y1 x2 y2} {
    global die_right die_height notch_x notch_y
    set eps 0.01
    if {abs($y2 - $die_height) < $eps} { return north }
    if {abs($y1) < $eps}               { return south }
    if {abs($x1) < $eps}               { return west }
    if {abs($x2 - $die_right) < $eps && $y1 >= $notch_y - $eps} { return east }
    if {abs($x2 - $notch_x) < $eps && $y2 <= $notch_y + $eps}   { return notch }
    return inside
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set kind [[$bterm getNet] getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x1 [expr {[$box xMin] / double($dbu)}]
            set y1 [expr {[$box yMin] / double($dbu)}]
            set x2 [expr {[$box xMax] / double($dbu)}]
            set y2 [expr {[$box yMax] / double($dbu)}]
            if {$kind in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} {
                    miss "supply pin $name on $layer, not TopMetal1"
                }
                continue
            }
            set side [pin_side $x1 $y1 $x2 $y2]
            set found 0
            foreach {pattern expected layers} $expected_sides {
                if {[regexp $pattern $name]} {
                    set found 1
                    if {$side ne $expected} {
                        miss "port $name on the $side side, not $expected"
                    }
                    if {$layer ni $layers} {
                        miss "port $name on $layer, not [join $layers { or }]"
                    }
                    break
                }
            }
            if {!$found} {
                miss "port $name has no expected side"
            }
            if {$side in {north notch} && $x2 > $east_b - $east_clearance} {
                miss [format "port %s at x %.2f, within %.0f um of the revision B edge" $name $x2 $east_clearance]
            }
        }
    }
    if {$kind ni {POWER GROUND}} {
        incr signal_ports
        if {[llength [$bterm getBPins]] == 0} {
            miss "port $name is not placed"
        }
    }
}
note "$signal_ports signal ports checked for side and layer"

# =============================================================================
# Layers of wires and supply shapes
# =============================================================================
set top_routing [[[$block getTech] findLayer $signal_top] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via_layers [list]
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lappend via_layers [[$via getTopLayer] getName]
                    if {"TopMetal2" in $via_layers} {
                        miss "supply via of [$net getName] reaches TopMetal2"
                    }
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer ni $supply_layers} {
                    miss "supply shape of [$net getName] on $layer"
                }
            }
        }
    } else {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing} {
                    miss "net [$net getName] routed on [$layer getName]"
                    break
                }
            }
        }
    }
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        miss "no $supply grid"
    }
}
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {[incr floating] <= 10} {
                miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$floating > 10} {
    miss "$floating supply pins are not connected in all"
}
note "supply shapes on [join $supply_layers {, }] and signal wiring up to $signal_top checked"

# =============================================================================
# Scan
# =============================================================================
if {$plain_flops > 0} {
    miss "$plain_flops flops are not scan flops"
}
if {$scan_flops == 0} {
    miss "no scan flops"
}
foreach port {scan_en test_mode} {
    if {[$block findBTerm $port] eq "NULL"} {
        miss "no port $port"
    }
}
for {set chain 0} {$chain < 8} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        if {[$block findBTerm $port] eq "NULL"} {
            miss "no port $port"
        }
    }
}
note "$scan_flops scan flops, $plain_flops plain flops"

# Chains, traced from each scan input through buffers
set sync_pattern {(synchronizer|receiver|clk_reset)\.(first_stage|second_stage|delay_stage|edge_stage|data_out)$}

proc scan_targets {net} {
    set targets {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend targets [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend targets $inst
            } elseif {[string match sg13g2_buf_* $master] && $pin eq "A"} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $targets
}

proc clock_root {net} {
    for {set depth 0} {$depth < 10000 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                set pin  [expr {[string match *gcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
                if {[$inst findITerm $pin] ne "NULL"} {
                    set next [[$inst findITerm $pin] getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

proc is_sync {inst} {
    global sync_pattern
    set name [[[$inst findITerm Q] getNet] getName]
    set data [[$inst findITerm D] getNet]
    return [expr {[regexp $sync_pattern $name] || [string match *.first_stage [$data getName]]}]
}

set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        continue
    }
    set net     [$port getNet]
    set order   {}
    set domains {}
    while {[llength $order] <= $scan_flops} {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            miss "chain $chain forks or stops after [llength $order] flops: [llength $targets] scan loads"
            break
        }
        set target [lindex $targets 0]
        if {[string match scan_out* $target]} {
            if {$target ne "scan_out\[$chain\]"} {
                miss "chain $chain ends on $target"
            }
            break
        }
        lappend order $target
        set clock_net [[$target findITerm CLK] getNet]
        if {![info exists roots($clock_net)]} {
            set roots($clock_net) [clock_root $clock_net]
        }
        dict set domains $roots($clock_net) 1
        set net [[$target findITerm Q] getNet]
    }
    set expected [expr {$chain == 7 ? "hclk" : "clk"}]
    if {[dict keys $domains] ne [list $expected]} {
        miss "chain $chain clocked by [join [dict keys $domains] { and }], not $expected alone"
    }
    if {[llength $order] > 0 && ([is_sync [lindex $order 0]] || [is_sync [lindex $order end]])} {
        miss "chain $chain ends on a synchronizer stage"
    }
    incr chained [llength $order]
    lappend lengths [llength $order]
}
if {[llength $lengths] != 8} {
    miss "[llength $lengths] scan chains, not 8"
}
if {$chained != $scan_flops} {
    miss "$chained of $scan_flops scan flops on chains"
}
note "scan chain lengths [join $lengths {, }]"

if {$misses > 0} {
    puts "check_floorplan: FAIL ($misses misses)"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
