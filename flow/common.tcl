# -----------------------------------------------------------------------------
# common.tcl : kit views and settings for every stage
# -----------------------------------------------------------------------------
set top       ntn_sync_engine
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set stage_dir $::env(STAGE_DIR)
set revision  $::env(REVISION)
file mkdir $stage_dir

set_thread_count $::env(THREADS)

# =============================================================================
# Kit views
# =============================================================================
set bank_master   RM_IHPSG13_1P_512x64_c2_bm_bist
set buffer_master RM_IHPSG13_1P_256x32_c2_bm_bist

set tech_lef  $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef \
                    $sram_root/lef/$bank_master.lef \
                    $sram_root/lef/$buffer_master.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $sram_root/lib/${bank_master}_slow_1p08V_125C.lib \
                    $sram_root/lib/${buffer_master}_slow_1p08V_125C.lib]

proc read_libraries {} {
    global slow_libs
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

# =============================================================================
# Layers
# =============================================================================
set signal_layers  Metal1-Metal5
set supply_layers  {Metal5 TopMetal1}

# Cells that repair and placement must not pick
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# =============================================================================
# Timing setup
# =============================================================================
# A constraint that matches nothing only warns, so any warning stops the run
proc load_timing {mode} {
    global platform
    source $platform/setRC.tcl
    tee -quiet -variable messages [list read_sdc constraints/$mode.sdc]
    puts -nonewline $messages
    if {[regexp {\[(WARNING|ERROR) } $messages]} {
        error "constraints/$mode.sdc: warnings while reading"
    }
}

# =============================================================================
# Routing
# =============================================================================
# Plain fill only: the decap cells break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Metal2 is kept least crowded, since detailed routing slows most there
proc set_routing_resources {} {
    global signal_layers
    set_routing_layers -signal $signal_layers -clock $signal_layers
    set_global_routing_layer_adjustment Metal1 0.65
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# Routed detours can exceed the antenna ratio that the global route
# predicted. Diodes go in with the fill taken out, and the router then
# repairs only what changed. A violation left after the last round fails
# the stage, with the database kept for a look.
proc antenna_rounds {stage rounds} {
    global stage_dir fill_cells
    set round 0
    set violations [check_antennas -report_file $stage_dir/${stage}_antenna.rpt]
    while {$violations > 0 && $round < $rounds} {
        incr round
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
        check_placement -verbose
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $stage_dir/${stage}_drc.rpt -verbose 1
        set violations [check_antennas -report_file $stage_dir/${stage}_antenna.rpt]
    }
    puts "$stage: $round antenna rounds after detailed routing, $violations nets over the ratio"
    if {$violations > 0} {
        write_db $stage_dir/${stage}_antenna_failed.odb
        error "$stage: $violations nets over the antenna ratio after $round rounds"
    }
}

proc route_with_antenna_rounds {stage} {
    global stage_dir
    detailed_route -output_drc $stage_dir/${stage}_drc.rpt -verbose 1
    antenna_rounds $stage 3
}

# Every legalization keeps the bank pair fences of placement. Cells added
# since then (tree, repair and hold buffers), and registers that feed only
# one pair's logic, join the fence whose cells they alone drive, so that the
# detailed placer keeps them beside their loads. Scan inputs do not count.
proc join_fences {} {
    set block [ord::get_db_block]
    if {[llength [$block getRegions]] == 0} {
        return
    }
    set joined 1
    set total 0
    while {$joined > 0} {
        set joined 0
        foreach inst [$block getInsts] {
            if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            # The fence of every load, and no other fence on any pin
            set fence ""
            set loads 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [[$iterm getMTerm] getName] eq "SCD"} {
                    continue
                }
                set output [$iterm isOutputSignal]
                if {$output && [llength [$net getBTerms]] > 0} {
                    set fence none
                }
                if {!$output && [llength [$net getITerms]] > 32} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst || [[$other getMTerm] getName] eq "SCD"} {
                        continue
                    }
                    set region [[$other getInst] getRegion]
                    if {$region eq "NULL"} {
                        if {$output} {
                            set fence none
                        }
                        continue
                    }
                    if {$output} {
                        incr loads
                    }
                    set name [$region getName]
                    if {$fence eq ""} {
                        set fence $name
                    } elseif {$fence ne $name} {
                        set fence none
                    }
                }
            }
            if {$loads > 0 && $fence ni {"" none}} {
                set region [$block findRegion $fence]
                $region addInst $inst
                [lindex [$region getGroups] 0] addInst $inst
                incr joined
            }
        }
        incr total $joined
    }
    puts "fences: $total new cells joined their bank pair's fence"
}

# A buffer that repair put deep in a fence and that does not join it must
# leave by the channel's mouth, up to the channel's length away
proc legalize {} {
    join_fences
    detailed_placement -max_displacement {2000 1200}
}
