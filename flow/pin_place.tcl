# -----------------------------------------------------------------------------
# pin_place.tcl : ports on the edges facing their neighbours
# -----------------------------------------------------------------------------
# Sourced by floorplan.tcl after macro_place.tcl.

# =============================================================================
# Port groups, in order along each edge
# =============================================================================
# Every pin of the north edge and of the notch stays at least this far west
# of the revision B east edge, so that revision B moves none of them.
set east_clearance 50.0

set groups {
    notch {sample_in_i sample_in_q sample_in_valid}
    west  {sample_out_i sample_out_q sample_out_valid}
    north {result_valid result_ready result_data}
    north {irq hresp hreadyout hrdata}
    north {hsel haddr htrans hwrite hsize hwdata hready}
    north {hclk hresetn clk rst_n}
    north {timer_frame_strobe timer_subframe_strobe}
    east  {gnss_epoch_strobe gnss_time_tag}
    south {scan_en test_mode scan_in scan_out}
}

proc port_base {name} {
    regsub {\[[0-9]+\]$} $name {} base
    return $base
}
proc port_bit {name} {
    if {[regexp {\[([0-9]+)\]$} $name -> bit]} {
        return $bit
    }
    return 0
}

set ports_by_base {}
foreach bterm [$block getBTerms] {
    dict lappend ports_by_base [port_base [$bterm getName]] [$bterm getName]
}

set sides {}
foreach {side bases} $groups {
    set names {}
    foreach base $bases {
        if {![dict exists $ports_by_base $base]} {
            error "pins: no port $base"
        }
        set bits [lsort -integer -index 1 [lmap name [dict get $ports_by_base $base] {list $name [port_bit $name]}]]
        lappend names {*}[lmap entry $bits {lindex $entry 0}]
        dict unset ports_by_base $base
    }
    dict lappend sides $side $names
}
if {[dict size $ports_by_base] > 0} {
    error "pins: ports without a side: [dict keys $ports_by_base]"
}

# =============================================================================
# Placement along each edge
# =============================================================================
set vertical_pitch   [expr {8 * $site_width}]
set horizontal_pitch [expr {7 * 0.42}]
set group_gap        24.0

# Groups of one side are centred on the span, in order, with a gap between.
# Each pin is 1 um long and lies inside the die with one end on the edge.
proc place_side {side groups start end fixed layers pitch} {
    global group_gap
    set count [tcl::mathop::+ {*}[lmap names $groups {llength $names}]]
    set length [expr {($count - 1) * $pitch + ([llength $groups] - 1) * $group_gap}]
    if {$length > $end - $start} {
        error [format "pins: %s needs %.1f um, the span is %.1f um" $side $length [expr {$end - $start}]]
    }
    set grid [expr {$side in {north south} ? 0.48 : 0.42}]
    set position [expr {($start + $end - $length) / 2.0}]
    set index 0
    foreach names $groups {
        foreach name $names {
            set layer [lindex $layers [expr {$index % [llength $layers]}]]
            set along [expr {round($position / $grid) * $grid}]
            set inward [dict get {north -0.5 south 0.5 west 0.5 east -0.5 notch -0.5} $side]
            if {$side in {north south}} {
                set location [list $along [expr {$fixed + $inward}]]
                set size {0.20 1.00}
            } else {
                set location [list [expr {$fixed + $inward}] $along]
                set size {1.00 0.20}
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size
            set position [expr {$position + $pitch}]
            incr index
        }
        set position [expr {$position - $pitch + $group_gap}]
    }
    puts [format "pins: %-6s %3d ports on %-15s from %8.2f to %8.2f" $side $count $layers \
              [expr {($start + $end - $length) / 2.0}] [expr {($start + $end + $length) / 2.0}]]
}

# North edge, east of the bank column and clear of the revision B edge
set north_start [expr {$column_right + $halo + 20.0}]
set north_end   [expr {$east_b - $east_clearance}]
place_side north [dict get $sides north] $north_start $north_end $die_height {Metal2 Metal4} $vertical_pitch

# Sample outputs in the lowest channel of the column, on the west edge
lassign [lindex $channels 0] channel_bottom channel_top
place_side west [dict get $sides west] [expr {$channel_bottom + $halo}] [expr {$channel_top - $halo}] \
    0.0 {Metal3} $horizontal_pitch

# Sample inputs on the notch edge, level with the logic below the RE buffers
place_side notch [dict get $sides notch] $core_bottom [expr {$buffer_lower_y - $halo}] \
    $notch_x {Metal3} $horizontal_pitch

# GNSS on the east edge of the upper arm, above the east pair
place_side east [dict get $sides east] [expr {$east_top + $halo}] $core_top \
    $east_edge {Metal3} $horizontal_pitch

# Test ports on the south edge of the lower arm
place_side south [dict get $sides south] [expr {$column_right + $halo}] $core_notch_x \
    0.0 {Metal2 Metal4} $vertical_pitch

if {$notch_x > $east_b - $east_clearance} {
    error "pins: notch pins closer than $east_clearance um to the revision B edge"
}
