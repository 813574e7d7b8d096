# -----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis to the SG13G2 slow corner
# -----------------------------------------------------------------------------
yosys -import

set top      $::env(TOP)
set out_dir  $::env(SYNTH_DIR)
set period   $::env(CLOCK_PERIOD_PS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
file mkdir $out_dir

# =============================================================================
# Libraries
# =============================================================================
set cell_lib  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [list \
    $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

# Kit cells named in the wrappers (clock gate) and the SRAMs stay black boxes
read_liberty -lib -overwrite -setattr liberty_cell $cell_lib
foreach lib $macro_libs {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# Cells the mapper must not pick: clock gates and hold cells are placed by
# hand, dfrbp_2 is barred by the platform, delay cells are for hold repair only
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    lappend dont_use -dont_use $cell
}

# =============================================================================
# RTL
# =============================================================================
set sources [split [string trim $::env(RTL_FILES)]]
puts "synth: [llength $sources] source files, top $top"
read_slang --keep-hierarchy --ignore-assertions --top $top {*}$sources
hierarchy -check -top $top

# =============================================================================
# Generic synthesis, hierarchy kept
# =============================================================================
synth -top $top -noabc
chformal -remove
opt -purge

# =============================================================================
# Mapping
# =============================================================================
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# The flow's default ABC script leaves logic over a nanosecond slower on this
# kit. This one maps for delay against the clock period. ABC's own buffering
# is left out, since it doubles the cell count and placement repairs fanout.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
abc -D $period -script $abc_script -liberty $cell_lib {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# =============================================================================
# Reports and netlist
# =============================================================================
tee -q -o $out_dir/check.rpt check
set lib_args [list -liberty $cell_lib]
foreach lib $macro_libs {
    lappend lib_args -liberty $lib
}
tee -q -o $out_dir/stat_hierarchy.rpt stat {*}$lib_args

# Per-unit summary. Instances of a unit may share one module or have their
# own, so each module's own cells are weighted by its number of instances.
set cells    {}
set areas    {}
set children {}
set stream [open $out_dir/stat_hierarchy.rpt]
set in_list 0
foreach line [split [read $stream] \n] {
    if {[string match "=== design hierarchy ===" $line]} {
        break
    } elseif {[regexp {^=== (\S+) ===} $line -> module]} {
        dict set children $module {}
        set in_list 0
    } elseif {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
        dict set cells $module $count
    } elseif {[regexp {^\s+\d+\s+\S+\s+submodules$} $line]} {
        set in_list 1
    } elseif {$in_list && [regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count child]} {
        dict lappend children $module $child $count
    } elseif {[regexp {Chip area for module '\\?(\S+)': (\S+)} $line -> name area]} {
        dict set areas $module $area
        set in_list 0
    }
}
close $stream

set parents {}
dict for {module list} $children {
    foreach {child count} $list {
        dict lappend parents $child $module $count
    }
}
proc instances_of {module} {
    upvar #0 parents parents weights weights top top
    if {[dict exists $weights $module]} {
        return [dict get $weights $module]
    }
    set total [expr {$module eq $top ? 1 : 0}]
    if {[dict exists $parents $module]} {
        foreach {parent count} [dict get $parents $module] {
            incr total [expr {$count * [instances_of $parent]}]
        }
    }
    dict set weights $module $total
    return $total
}
set weights {}
foreach module [dict keys $children] {
    instances_of $module
}

set units {}
dict for {module count} $weights {
    set unit [lindex [split $module \$] 0]
    dict incr units $unit,instances $count
    dict incr units $unit,cells [expr {$count * [dict get $cells $module]}]
    dict set units $unit,area [expr {[dict get [dict merge [list $unit,area 0.0] $units] $unit,area] \
                                     + $count * [dict get $areas $module]}]
}
set report [open $out_dir/cells_by_unit.rpt w]
puts $report "# Generated by flow/synth.tcl: cells and area of each unit, hierarchy kept"
puts $report [format "%-24s %9s %9s %12s" unit instances cells area_um2]
set total_cells 0
set total_area  0.0
foreach key [lsort [dict keys $units *,instances]] {
    set unit [lindex [split $key ,] 0]
    puts $report [format "%-24s %9d %9d %12.1f" $unit [dict get $units $unit,instances] \
        [dict get $units $unit,cells] [dict get $units $unit,area]]
    incr total_cells [dict get $units $unit,cells]
    set total_area [expr {$total_area + [dict get $units $unit,area]}]
}
puts $report [format "%-24s %9s %9d %12.1f" total "" $total_cells $total_area]
close $report

flatten
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
tee -q -o $out_dir/cells.rpt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
