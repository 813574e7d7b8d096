# -----------------------------------------------------------------------------
# macro_place.tcl : bank column, east pair and RE buffers
# -----------------------------------------------------------------------------
# Sourced by floorplan.tcl after the outline is made.

set halo          20.0
set bank_gap      [expr {3 * $row_height}]
set min_channel   120.0
set buffer_channel 60.0
set buffer_setback 100.0
set mouth_depth   40.0

proc find_macros {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Lower-left corner of the placed outline at (x, y), whatever the orientation
proc place_at {inst x y orient} {
    global halo
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [um $x] - [$box xMin]}] [expr {2 * [um $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [um $halo] [um $halo] [um $halo] [um $halo]
    # The global placer ignores halos, so each is also a hard blockage
    set box [$inst getBBox]
    odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - [um $halo]}] [expr {[$box yMin] - [um $halo]}] \
        [expr {[$box xMax] + [um $halo]}] [expr {[$box yMax] + [um $halo]}]
    puts [format "macros: %-44s %-3s at (%8.2f %8.2f)" [$inst getName] $orient $x $y]
}

proc soft_blockage {name x1 y1 x2 y2} {
    odb::dbBlockage_create [ord::get_db_block] [um $x1] [um $y1] [um $x2] [um $y2]
    set blockage [lindex [[ord::get_db_block] getBlockages] end]
    $blockage setSoft
    puts [format "macros: soft blockage %-22s (%.2f %.2f) to (%.2f %.2f)" $name $x1 $y1 $x2 $y2]
}

set banks   [find_macros $bank_master]
set buffers [find_macros $buffer_master]
if {[llength $banks] != 8 || [llength $buffers] != 2} {
    error "macros: expected 8 banks and 2 RE buffers, found [llength $banks] and [llength $buffers]"
}

set bank_width    [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height   [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set buffer_width  [expr {[[[lindex $buffers 0] getMaster] getWidth] / double($dbu)}]
set buffer_height [expr {[[[lindex $buffers 0] getMaster] getHeight] / double($dbu)}]

# =============================================================================
# West column: three facing pairs, R0 above MX
# =============================================================================
# The pins are on the lower edge, so in a pair the MX bank below faces the
# R0 bank above across their common channel. Pairs meet back to back, where no
# bank has pins, with a gap of three rows. Spare height goes to the channels.
set column_height [expr {$core_top - $core_bottom}]
set channel [expr {floor(($column_height - 6 * $bank_height - 2 * $bank_gap) / 3.0 / $row_height) * $row_height}]
if {$channel < $min_channel} {
    error [format "macros: six banks need a core height of %.1f um for %.0f um channels, the core has %.1f um" \
               [expr {6 * $bank_height + 2 * $bank_gap + 3 * $min_channel}] $min_channel $column_height]
}
set column_x     $core_left
set column_right [expr {$column_x + $bank_width}]
set channels {}
for {set pair 0} {$pair < 3} {incr pair} {
    set lower_y [snap [expr {$core_bottom + $pair * (2 * $bank_height + $channel + $bank_gap)}] 0.005]
    set upper_y [snap [expr {$lower_y + $bank_height + $channel}] 0.005]
    place_at [lindex $banks [expr {2 * $pair}]]     $column_x $lower_y MX
    place_at [lindex $banks [expr {2 * $pair + 1}]] $column_x $upper_y R0
    set channel_bottom [expr {$lower_y + $bank_height}]
    lappend channels [list $channel_bottom $upper_y]
    soft_blockage "column channel $pair" [expr {$column_right - $mouth_depth}] $channel_bottom \
        [expr {$column_right + $halo}] $upper_y
}
set column_top [expr {[lindex $channels end 1] + $bank_height}]

# =============================================================================
# East pair in the upper arm
# =============================================================================
# Flush with the east edge of the core in revision A. Revision B has the
# same placement moved west by the strip. The channel is as wide as the
# column's, since a 121 um channel overflowed at its west mouth once scan
# wiring and hold buffers were added.
set east_channel $channel
set east_y       $core_notch_y
set east_x_a     [expr {floor(($east_a - $margin_x - $bank_width) / $site_width) * $site_width}]
set east_x_b     [expr {floor(($east_b - $margin_x - $bank_width) / $site_width) * $site_width}]
set east_x       [expr {$revision eq "b" ? $east_x_b : $east_x_a}]
set east_upper_y [snap [expr {$east_y + $bank_height + $east_channel}] 0.005]
place_at [lindex $banks 6] $east_x $east_y       MX
place_at [lindex $banks 7] $east_x $east_upper_y R0
set east_channel_bottom [expr {$east_y + $bank_height}]
soft_blockage "east channel" [expr {$east_x - $halo}] $east_channel_bottom \
    [expr {$east_x + $mouth_depth}] $east_upper_y
set east_top [expr {$east_upper_y + $bank_height}]

# =============================================================================
# RE buffers at the inner corner
# =============================================================================
# A facing pair just below the corner, set back from the notch edge to leave
# the rotator and extractor between the sample pins and the buffers.
set buffer_x [expr {floor(($core_notch_x - $buffer_setback - $buffer_width) / $site_width) * $site_width}]
set buffer_upper_y [snap [expr {$core_notch_y - $buffer_height}] 0.005]
set buffer_lower_y [snap [expr {$buffer_upper_y - $buffer_channel - $buffer_height}] 0.005]
place_at [lindex $buffers 0] $buffer_x $buffer_lower_y MX
place_at [lindex $buffers 1] $buffer_x $buffer_upper_y R0
soft_blockage "buffer channel" [expr {$buffer_x + $buffer_width - $mouth_depth}] \
    [expr {$buffer_lower_y + $buffer_height}] [expr {$buffer_x + $buffer_width + $halo}] $buffer_upper_y

# =============================================================================
# Fit in both outlines, region sizes
# =============================================================================
set fits 1
proc require {condition message} {
    upvar fits fits
    if {![uplevel 1 [list expr $condition]]} {
        puts "macros: does not fit: $message"
        set fits 0
    }
}
set centre_a [expr {$east_x_a - $halo - ($column_right + $halo)}]
set centre_b [expr {$east_x_b - $halo - ($column_right + $halo)}]
set lower_arm [expr {$buffer_x - $halo - ($column_right + $halo)}]
require {$column_top <= $core_top}                        "west column above the core"
require {$east_top <= $core_top}                          "east pair above the core"
require {$centre_a >= 200.0}                              "revision A centre narrower than 200 um"
require {$centre_b >= 200.0}                              "revision B centre narrower than 200 um"
require {$lower_arm >= 0.0}                               "RE buffers overlap the column halo"
require {$buffer_lower_y - $halo >= $core_bottom}         "RE buffers below the core"
require {$east_x_b + $bank_width <= $east_b - $margin_x}  "east pair outside revision B"

puts "macros: regions and channels"
puts [format "  %-40s %9.2f um" "column channels (three)"             $channel]
puts [format "  %-40s %9.2f um" "back-to-back gap in the column"      $bank_gap]
puts [format "  %-40s %9.2f um" "column width with halo"              [expr {$column_right + $halo}]]
puts [format "  %-40s %9.2f um" "column height used"                  [expr {$column_top - $core_bottom}]]
puts [format "  %-40s %9.2f um" "east pair channel"                   $east_channel]
puts [format "  %-40s %9.2f um" "east pair x, revision A"             $east_x_a]
puts [format "  %-40s %9.2f um" "east pair x, revision B"             $east_x_b]
puts [format "  %-40s %9.2f um" "upper arm centre width, revision A"  $centre_a]
puts [format "  %-40s %9.2f um" "upper arm centre width, revision B"  $centre_b]
puts [format "  %-40s %9.2f um" "north-east height above east pair"   [expr {$core_top - $east_top - $halo}]]
puts [format "  %-40s %9.2f um" "upper arm height"                    [expr {$core_top - $core_notch_y}]]
puts [format "  %-40s %9.2f um" "lower arm width east of the column"  [expr {$core_notch_x - $column_right - $halo}]]
puts [format "  %-40s %9.2f um" "RE buffer channel"                   $buffer_channel]
puts [format "  %-40s %9.2f um" "logic strip between buffers and notch" [expr {$core_notch_x - $buffer_x - $buffer_width - $halo}]]
if {!$fits} {
    error "macros: the placement does not fit both outlines"
}
