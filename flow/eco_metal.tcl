# -----------------------------------------------------------------------------
# eco_metal.tcl : metal-only change through the spare cells
# -----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_route.tcl

set base_db     $::env(METAL_ECO_BASE)
set change_file $::env(METAL_ECO_CHANGE)
set output      9_eco_metal
set started     [clock seconds]

proc elapsed {} {
    return [format "%.1f min" [expr {([clock seconds] - $::started) / 60.0}]]
}

read_db $base_db
read_libraries
set block [ord::get_db_block]

# =============================================================================
# Base layers as they stand
# =============================================================================
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco_metal: [dict size $base_cells] cells in $base_db"

# =============================================================================
# Change file
# =============================================================================
# Names are taken word by word, so that the escaped brackets of the
# database's names are kept as written
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_metal: cell $name of the change is not in the database"
    }
    return $inst
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_metal: $name has no pin $pin"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        error "eco_metal: $name/$pin is a supply pin"
    }
    return $iterm
}

set new_nets {}
set edits {}
set stream [open $change_file r]
while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
        continue
    }
    switch -- [lindex $words 0]/[llength $words] {
        net/2        { lappend new_nets [lindex $words 1] }
        connect/4    { lappend edits [lrange $words 0 3] }
        disconnect/3 { lappend edits [lrange $words 0 2] }
        default      { error "eco_metal: $change_file: cannot read '$line'" }
    }
}
close $stream
if {[llength $edits] == 0} {
    error "eco_metal: $change_file holds no connection"
}
puts "eco_metal: change of [llength $new_nets] new nets and [llength $edits] pin edits"

# Every name is checked before anything changes
foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco_metal: new net $name exists already"
    }
}
foreach edit $edits {
    lassign $edit kind name pin net_name
    find_iterm $name $pin
    if {$kind eq "connect" && $net_name ni $new_nets} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "eco_metal: net $net_name of the change is not in the database"
        }
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
            error "eco_metal: net $net_name is a supply or special net"
        }
    }
}

# =============================================================================
# Connections
# =============================================================================
set_routing_resources

# METAL_ECO_TOP_LAYER holds the global route of the changed nets below the
# router's top layer, so that the masks above stay as released. The
# detailed route takes its layers from the same setting and stops on the
# other nets' Metal5 guides (DRT-0155), so it gets the full stack back.
if {[info exists ::env(METAL_ECO_TOP_LAYER)] && $::env(METAL_ECO_TOP_LAYER) ne ""} {
    set top_layer $::env(METAL_ECO_TOP_LAYER)
    set_routing_layers -signal Metal1-$top_layer -clock Metal1-$top_layer
    puts "eco_metal: changed nets routed globally up to $top_layer"
}
global_route -start_incremental

set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
            error "eco_metal: the change reaches supply or special net [$net getName]"
        }
        dict set ::touched [$net getName] 1
    }
}

foreach name $new_nets {
    odb::dbNet_create $block $name
}

# The spare cells are dont_touch, which odb enforces on every connection
# (ODB-0370), so the flag of the cell and its nets is lifted around each
# edit and set again
set spare_pins {}
foreach edit $edits {
    lassign $edit kind name pin net_name
    set iterm [find_iterm $name $pin]
    set inst  [$iterm getInst]
    set held  [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old_net [$iterm getNet]
    touch $old_net
    if {$old_net ne "NULL"} {
        set net_held [$old_net isDoNotTouch]
        $old_net setDoNotTouch 0
        $iterm disconnect
        $old_net setDoNotTouch $net_held
    }
    if {$kind eq "connect"} {
        set net [$block findNet $net_name]
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_held
        touch $net
        if {[string match spare_* $name] && ![string match spare_*_tie_* $net_name]} {
            lappend spare_pins $name/$pin
        }
    }
    $inst setDoNotTouch $held
}

foreach name $new_nets {
    if {![dict exists $touched $name]} {
        error "eco_metal: new net $name is connected to nothing"
    }
}

# An input left on no net would float
foreach edit $edits {
    lassign $edit kind name pin
    set iterm [find_iterm $name $pin]
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        error "eco_metal: input $name/$pin is left on no net"
    }
}

# Each changed net has exactly one driver and something to drive
dict for {name flag} $touched {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$drivers != 1} {
        error "eco_metal: $name has $drivers drivers after the change"
    }
    if {$loads == 0} {
        if {[string match spare_*_tie_* $name]} {
            puts "eco_metal: tie net $name is left without loads"
        } else {
            error "eco_metal: $name drives nothing after the change"
        }
    }
}

# =============================================================================
# Routing of the changed nets
# =============================================================================
# Fill stays as it is, so only the wires of the changed nets go. The
# router may also mend neighbours in the windows that it opens, which stays
# in metal too.
set destroyed 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco_metal: wires of $destroyed nets removed, [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $stage_dir/${output}_congestion.rpt
if {[info exists top_layer]} {
    set_routing_resources
}

# Retried on a pin without access (flow/eco_route.tcl)
set drc_report $stage_dir/${output}_drc.rpt
lassign [route_with_retries eco_metal $stage_dir/${output}_route \
             [list detailed_route -output_drc $drc_report -verbose 1]] attempts rerouted
incr destroyed [llength $rerouted]
puts "eco_metal: detailed route done after $attempts retries ([elapsed])"

# =============================================================================
# Checks
# =============================================================================
# Each violation of the router's last iteration is one "violation type"
# line. A report that is missing means the router never wrote it.
if {![file exists $drc_report]} {
    error "eco_metal: no router report $drc_report"
}
set stream [open $drc_report r]
set drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream

# The router's count leaves out a net that it never reached
set unrouted {}
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}

# Diodes would be a base-layer change, so the antenna rules must hold on
# the router's own wires and jumpers
set antenna_count [check_antennas -report_file $stage_dir/${output}_antenna.rpt]

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        lappend changed "$name added"
        continue
    }
    lassign [dict get $base_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        lappend changed "$name resized from $master"
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend changed "$name moved from $location $orient"
    }
}
set cell_count [llength [$block getInsts]]
if {$cell_count != [dict size $base_cells]} {
    lappend changed "cell count $cell_count against [dict size $base_cells]"
}
puts "eco_metal: $drc_count router violations, [llength $unrouted] changed nets without wires,\
      $antenna_count nets over the antenna ratio, [llength $changed] base-layer changes"
foreach entry [lrange $changed 0 19] {
    puts "  $entry"
}
if {[llength $changed] > 0} {
    write_db $stage_dir/${output}_failed.odb
    error "eco_metal: the base layers changed"
}
if {$drc_count > 0 || [llength $unrouted] > 0 || $antenna_count > 0} {
    write_db $stage_dir/${output}_failed.odb
    error "eco_metal: $drc_count router violations, [llength $unrouted] unrouted nets, $antenna_count antenna violations"
}

# =============================================================================
# Outputs
# =============================================================================
write_db      $stage_dir/$output.odb
write_def     $stage_dir/$output.def
write_verilog $stage_dir/$output.v

# Extraction drops the router's patches, so it comes after the database
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$output.spef

# =============================================================================
# Change summary
# =============================================================================
set summary [open $stage_dir/${output}_summary.rpt w]
puts $summary "# Generated by flow/eco_metal.tcl: $change_file on $base_db"
puts $summary [format "%-22s %d" cells $cell_count]
puts $summary [format "%-22s %d" cells_changed [llength $changed]]
puts $summary [format "%-22s %d" nets_added [llength $new_nets]]
puts $summary [format "%-22s %d" pin_edits [llength $edits]]
puts $summary [format "%-22s %d" nets_rerouted [dict size $touched]]
puts $summary [format "%-22s %d" wires_destroyed $destroyed]
puts $summary [format "%-22s %d" access_retries $attempts]
puts $summary [format "%-22s %d" spare_pins_used [llength $spare_pins]]
puts $summary [format "%-22s %d" router_violations $drc_count]
puts $summary [format "%-22s %d" unrouted_nets [llength $unrouted]]
puts $summary [format "%-22s %d" antenna_violations $antenna_count]
puts $summary [format "%-22s %s" run_time [elapsed]]
foreach pin $spare_pins {
    puts $summary [format "spare_pin              %s" $pin]
}
dict for {name flag} $touched {
    puts $summary [format "rerouted               %s" $name]
}
close $summary
puts "eco_metal: done ([elapsed])"
