# -----------------------------------------------------------------------------
# floorplan.tcl : L-shaped outline, rows, tracks, macros and pins
# -----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Outline from the synthesized area
# =============================================================================
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# A frozen outline keeps the cell area it was sized for
if {[info exists ::env(CELL_AREA_UM2)] && $::env(CELL_AREA_UM2) ne ""} {
    puts [format "floorplan: sized for %s um2 of cells, the netlist has %.0f um2" $::env(CELL_AREA_UM2) $cell_area]
    set cell_area $::env(CELL_AREA_UM2)
}

# Scan, the clock tree and timing repair add area after synthesis. The die
# is sized for the final cell area, taken as synthesis times this factor.
# The first routed runs ended at 1.29 times the synthesized area (scan
# flops, tie cells, the tree and hold repair).
set growth       1.30
set utilization   0.49
set utilization_b 0.55
set aspect        1.6
set notch_width   0.40
set notch_height  0.45

set site_width   0.48
set row_height   3.78
set margin_x     [expr {11 * $site_width}]
set margin_y     [expr {2 * $row_height}]

set final_area [expr {$cell_area * $growth}]
set free_area  [expr {$final_area / $utilization}]
set core_area  [expr {$free_area + $macro_area}]

# Core of the L, inset by the margins on every edge: with W = aspect * H,
# core = (W - 2mx)(H - 2my) - notch_width * W * notch_height * H
set a [expr {$aspect - $notch_width * $aspect * $notch_height}]
set b [expr {-(2.0 * $margin_x + 2.0 * $aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
set die_height   [snap_up $height $row_height]
set die_width    [snap_up [expr {$aspect * $die_height}] $site_width]
set notch_x      [snap [expr {(1.0 - $notch_width) * $die_width}] $site_width]
set notch_y      [snap [expr {$notch_height * $die_height}] $row_height]

# Revision B gives up a strip of the upper arm, for its full height, so that
# the same cells take 55% of the free area: 49/55 of revision A's, 10.9% less.
set arm_height   [expr {$die_height - $notch_y - 2 * $margin_y}]
set core_l_area  [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y) \
                        - ($die_width - $notch_x) * $notch_y}]
set free_b       [expr {$final_area / $utilization_b}]
set strip        [snap [expr {($core_l_area - $macro_area - $free_b) / $arm_height}] $site_width]
set east_a       $die_width
set east_b       [expr {$die_width - $strip}]
set east_edge    [expr {$revision eq "b" ? $east_b : $east_a}]

set core_b_area [expr {$core_l_area - $strip * $arm_height}]

puts "floorplan: outline derivation"
puts [format "  %-34s %12.0f um2" "synthesized cell area"             $cell_area]
puts [format "  %-34s %12.2f"     "growth for scan, tree and repair"  $growth]
puts [format "  %-34s %12.0f um2" "expected final cell area"          $final_area]
puts [format "  %-34s %12.2f"     "utilization target"                $utilization]
puts [format "  %-34s %12.0f um2" "free core area needed"             $free_area]
puts [format "  %-34s %12.0f um2" "macro area"                        $macro_area]
puts [format "  %-34s %12.0f um2" "core area needed"                  $core_area]
puts [format "  %-34s %12.2f um"  "height before snapping"            $height]
puts [format "  %-34s %12.2f um"  "die width W"                       $die_width]
puts [format "  %-34s %12.2f um"  "die height H"                      $die_height]
puts [format "  %-34s %12.2f um"  "notch west edge (0.6 W)"           $notch_x]
puts [format "  %-34s %12.2f um"  "notch top edge (0.45 H)"           $notch_y]
puts [format "  %-34s %12.2f um"  "revision B strip"                  $strip]
puts [format "  %-34s %12.0f um2" "core area, revision A"             $core_l_area]
puts [format "  %-34s %12.0f um2" "core area, revision B"             $core_b_area]
puts [format "  %-34s %12.1f %%"  "free area of B against A" \
          [expr {100.0 * ($core_b_area - $macro_area) / ($core_l_area - $macro_area)}]]
puts [format "  %-34s %12.1f %%"  "expected utilization, revision A" \
          [expr {100.0 * $final_area / ($core_l_area - $macro_area)}]]
puts [format "  %-34s %12.1f %%"  "expected utilization, revision B" \
          [expr {100.0 * $final_area / ($core_b_area - $macro_area)}]]

# =============================================================================
# Die and rows
# =============================================================================
# OpenROAD takes the L as a polygon and cuts the rows to it. The global
# placer and router still work on the bounding box, so the notch is blocked
# for placement and routing as well. Revision B moves the east edge of the
# upper arm west by the strip, with the same W and H.
set die_points [list 0 0 $notch_x 0 $notch_x $notch_y $east_edge $notch_y \
                     $east_edge $die_height 0 $die_height]
set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$east_edge - $margin_x}]
set core_top    [expr {$die_height - $margin_y}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y + $margin_y}]
set core_points [list $core_left $core_bottom $core_notch_x $core_bottom \
                      $core_notch_x $core_notch_y $core_right $core_notch_y \
                      $core_right $core_top $core_left $core_top]
initialize_floorplan -die_area $die_points -core_area $core_points -site CoreSite

# =============================================================================
# Tracks
# =============================================================================
# The platform's tracks miss the cell grid: these follow it on Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# =============================================================================
# Notch keep-out
# =============================================================================
proc block_region {name x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                  [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    odb::dbBlockage_create $block {*}$box
    foreach layer [[$block getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            odb::dbObstruction_create $block $layer {*}$box
        }
    }
    puts [format "floorplan: %-14s blocked from (%.2f %.2f) to (%.2f %.2f)" $name $x1 $y1 $x2 $y2]
}
block_region notch $notch_x 0 $east_edge $notch_y

# =============================================================================
# Macros and pins
# =============================================================================
source [file dirname [info script]]/macro_place.tcl
source [file dirname [info script]]/pin_place.tcl

# Rows stop at the halos. A row under a macro would carry a Metal1 rail
# into the SRAM's own Metal1, which LVS of the trial layout found.
cut_rows -halo_width_x $halo -halo_width_y $halo

# The SRAM abstracts give Metal1 as one obstruction, which the router spaces
# at the minimum of 0.18 um. The drawn Metal1 along the macro edge is wide
# and needs 0.22 um (M1.e), so a ring of Metal1 obstruction keeps wires off.
set edge_ring [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set metal1    [[$block getTech] findLayer Metal1]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    odb::dbObstruction_create $block $metal1 [expr {$x1 - $edge_ring}] [expr {$y1 - $edge_ring}] $x2 $y1
    odb::dbObstruction_create $block $metal1 [expr {$x1 - $edge_ring}] $y2 [expr {$x2 + $edge_ring}] [expr {$y2 + $edge_ring}]
    odb::dbObstruction_create $block $metal1 [expr {$x1 - $edge_ring}] $y1 $x1 $y2
    odb::dbObstruction_create $block $metal1 $x2 [expr {$y1 - $edge_ring}] [expr {$x2 + $edge_ring}] $y2
}

write_db $stage_dir/1_floorplan.odb
