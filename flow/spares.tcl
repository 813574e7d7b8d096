# -----------------------------------------------------------------------------
# spares.tcl : spare-cell clusters for later metal-only changes
# -----------------------------------------------------------------------------
# Sourced by an ECO stage after its fill is removed. Each cluster is one
# scan flop pair and the gates a control fix usually needs, with every input
# on a tie cell. No tie cell drives more than eight pins, the library's
# fanout limit.

set spare_mix {
    sdfrbpq_1 2
    mux2_1    1
    nand2_1   2
    nor2_1    2
    inv_1     2
    xor2_1    1
    a21oi_1   1
    o21ai_1   1
    buf_2     1
}
set spare_fanout 8

# Sites: one "x y" line in um for each cluster, '#' lines are comments
proc read_spare_sites {path} {
    set sites {}
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
        if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
            continue
        }
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]] \
                || ![string is double -strict [lindex $line 1]]} {
            close $stream
            error "spares: cannot read site line '$line' in $path"
        }
        lappend sites $line
    }
    close $stream
    if {[llength $sites] == 0} {
        error "spares: no sites in $path"
    }
    return $sites
}

# Creates the clusters near their sites, unplaced cells in a row beside the
# site, and returns the new instances. Legalization puts them in free sites.
proc add_spare_clusters {sites} {
    global spare_mix spare_fanout
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set tie   [$db findMaster sg13g2_tielo]
    set added {}
    set cluster 0
    foreach site $sites {
        lassign $site x y
        set cursor [expr {round($x * $dbu)}]
        set row_y  [expr {round($y * $dbu)}]
        set inputs {}
        dict for {cell count} $spare_mix {
            set master [$db findMaster sg13g2_$cell]
            if {$master eq "NULL"} {
                error "spares: no master sg13g2_$cell"
            }
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master spare_${cluster}_${cell}_$index]
                $inst setLocation $cursor $row_y
                $inst setPlacementStatus PLACED
                incr cursor [$master getWidth]
                lappend added $inst
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend inputs $iterm
                    }
                }
            }
        }

        # Tie cells, each driving at most spare_fanout pins
        set ties 0
        for {set first 0} {$first < [llength $inputs]} {incr first $spare_fanout} {
            set inst [odb::dbInst_create $block $tie spare_${cluster}_tielo_$ties]
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus PLACED
            incr cursor [$tie getWidth]
            set net [odb::dbNet_create $block spare_${cluster}_tie_$ties]
            [$inst findITerm L_LO] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + $spare_fanout - 1}]] {
                $iterm connect $net
            }
            lappend added $inst
            incr ties
        }
        incr cluster
    }

    # Kept from repair once connected
    foreach inst $added {
        $inst setDoNotTouch 1
    }
    return $added
}

# Area of the given instances in um^2
proc instances_area {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    return $area
}
