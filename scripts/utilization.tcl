# -----------------------------------------------------------------------------
# utilization.tcl : routed utilization against the revision's limit
# -----------------------------------------------------------------------------
# Usage: DATABASE=final.odb REVISION=a openroad -no_init -no_splash -exit scripts/utilization.tcl

proc verdict {passed figure} {
    puts "utilization: [expr {$passed ? {PASS} : {FAIL}}] ($figure)"
    exit [expr {$passed ? 0 : 1}]
}

set database [expr {[info exists env(DATABASE)] ? $env(DATABASE) : ""}]
set revision [expr {[info exists env(REVISION)] ? $env(REVISION) : "a"}]
if {![dict exists {a 1 b 1} $revision]} {
    verdict 0 "unknown revision '$revision'"
}
if {$database eq "" || ![file exists $database]} {
    verdict 0 "no database '$database'"
}
if {[catch {read_db $database} message]} {
    verdict 0 "unreadable database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    verdict 0 "no block in $database"
}
set dbu [$block getDbUnitsPerMicron]

proc polygon_area {polygon} {
    global dbu
    set vector [$polygon getPoints]
    set count  [$vector size]
    set area   0.0
    for {set i 0} {$i < $count} {incr i} {
        set first  [$vector get $i]
        set second [$vector get [expr {($i + 1) % $count}]]
        set area [expr {$area + double([$first getX]) * [$second getY] - double([$second getX]) * [$first getY]}]
    }
    return [expr {abs($area) / 2.0 / $dbu / $dbu}]
}

# =============================================================================
# Die and core
# =============================================================================
set die        [$block getDieArea]
set width      [expr {[$die dx] / double($dbu)}]
set height     [expr {[$die dy] / double($dbu)}]
set die_area   [polygon_area [$block getDieAreaPolygon]]
set core_shape [polygon_area [$block getCoreAreaPolygon]]

# Rows are cut around the macros, so the core is the outline's polygon
set core_area $core_shape
set row_area  0.0
set rows      0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    incr rows
}

# =============================================================================
# Macros and standard cells
# =============================================================================
set macro_area 0.0
set macros     0
set cell_area  0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
        continue
    }
    set name [$master getName]
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
}

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# =============================================================================
# Report and verdict
# =============================================================================
set free_area [expr {$core_area - $macro_area}]
puts [format "utilization: die bounding box    W %10.2f um   H %10.2f um" $width $height]
puts [format "utilization: die area            %12.0f um2" $die_area]
puts [format "utilization: core area           %12.0f um2" $core_area]
puts [format "utilization: row area, %3d rows  %12.0f um2" $rows $row_area]
puts [format "utilization: macro area, %2d      %12.0f um2" $macros $macro_area]
puts [format "utilization: free area           %12.0f um2" $free_area]
puts [format "utilization: cell area, %6d   %12.0f um2" $cells $cell_area]

if {$rows == 0 || $macros == 0 || $cells == 0} {
    verdict 0 "$rows rows, $macros macros, $cells cells in $database"
}
if {!$routed} {
    verdict 0 "$database holds no routed wire"
}

set utilization [expr {100.0 * $cell_area / $free_area}]
lassign [dict get {a {48.5 49.5} b {54.5 55.5}} $revision] low high
set passed [expr {$utilization >= $low && $utilization <= $high}]
set limit  "$low to $high %"
verdict $passed [format "%.2f %%, revision %s limit %s" $utilization $revision $limit]
