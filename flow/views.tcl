# -----------------------------------------------------------------------------
# views.tcl : hand-off views from the routed database
# -----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set view      $::env(VIEW)
set views_dir $stage_dir/views
if {$view ni {abstract func shift slow typical fast}} {
    error "views: no view named $view"
}
file mkdir $views_dir

read_db $stage_dir/final.odb

# =============================================================================
# Abstract and netlists
# =============================================================================
if {$view eq "abstract"} {
    read_libraries
    set block [ord::get_db_block]

    # OpenROAD fills the bounding box outside the L with obstructions on
    # every layer, TopMetal2 included, and the floorplan adds its own. They
    # are removed in this session only, because the chip places the DFE in
    # the notch and reaches the notch pins from there, and the L goes into
    # the abstract as an OVERLAP outline instead.
    set outside {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$obstruction isSystemReserved]} {
            lappend outside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $outside} {
            $obstruction setIsSystemReserved 0
            odb::dbObstruction_destroy $obstruction
        }
    }

    # OVERLAP outline in slabs between the vertex rows
    set vertices [[$block getDieAreaPolygon] getPoints]
    set points {}
    for {set index 0} {$index < [$vertices size]} {incr index} {
        set point [$vertices get $index]
        lappend points [list [$point x] [$point y]]
    }
    set overlap [[$block getTech] findLayer OVERLAP]
    set rows    [lsort -integer -unique [lmap point $points {lindex $point 1}]]
    foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
        set middle [expr {($lower + $upper) / 2.0}]
        set edges  {}
        foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
            lassign $start x1 y1
            lassign $end   x2 y2
            if {$x1 == $x2 && min($y1, $y2) < $middle && max($y1, $y2) > $middle} {
                lappend edges $x1
            }
        }
        foreach {left right} [lsort -integer $edges] {
            odb::dbObstruction_create $block $overlap $left $lower $right $upper
        }
    }

    write_abstract_lef $views_dir/$top.lef

    # Supply pins on TopMetal1, and no TopMetal2, which belongs to the chip
    set stream [open $views_dir/$top.lef]
    set abstract [read $stream]
    close $stream
    foreach supply {VDD VSS} {
        if {![regexp "\n *PIN $supply\n(?:(?!\n *END $supply\n).)*?\n *LAYER TopMetal1 ;" $abstract]} {
            error "views: $top.lef has no TopMetal1 shape on $supply"
        }
    }
    if {[regexp {LAYER TopMetal2 ;} $abstract]} {
        error "views: $top.lef has a TopMetal2 shape"
    }

    write_verilog $views_dir/$top.v
    write_verilog -include_pwr_gnd $views_dir/${top}_supply.v
}

# =============================================================================
# Constraints as used
# =============================================================================
if {$view in {func shift}} {
    read_corners
    set ::clock_tree_built 1
    load_timing $view
    write_sdc -no_timestamp $views_dir/${top}_$view.sdc
}

# =============================================================================
# Timing model and parasitics of one corner
# =============================================================================
# Each corner gets a session of its own. With several corners loaded, the
# fast model takes the slow corner's clock-to-output delays and would hide
# hold misses at the chip.
set typical_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $sram_root/lib/${bank_master}_typ_1p20V_25C.lib \
                       $sram_root/lib/${buffer_master}_typ_1p20V_25C.lib]

if {$view in {slow typical fast}} {
    foreach lib [set ${view}_libs] {
        read_liberty $lib
    }

    # Extraction leaves every net unannotated for timing in this OpenROAD,
    # so the corner's scaled SPEF is read back
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views_dir/${top}_nominal_$view.spef
    write_corner_spef $views_dir/${top}_nominal_$view.spef $view $views_dir/${top}_$view.spef
    file delete $views_dir/${top}_nominal_$view.spef
    read_spef  $views_dir/${top}_$view.spef

    # The chip drives the clock pins with its own tree, so the clock ports
    # take no driving cell here. Otherwise the model would count the
    # driver of the block's sign-off into every clock arc.
    rename set_driving_cell set_port_driving_cell
    proc set_driving_cell {args} {
        set data_ports [all_inputs -no_clocks]
        set ports {}
        foreach port [lindex $args end] {
            if {$port in $data_ports} {
                lappend ports $port
            }
        }
        set_port_driving_cell {*}[lrange $args 0 end-1] $ports
    }
    set ::clock_tree_built 1
    load_timing func

    puts [format "views: %-7s setup WNS %7.3f ns  hold WNS %7.3f ns" $view \
              [sta::worst_slack -max] [sta::worst_slack -min]]
    write_timing_model -library_name ${top}_$view -cell_name $top $views_dir/${top}_$view.lib
}
