# -----------------------------------------------------------------------------
# scan.tcl : scan flop replacement ahead of the power grid
# -----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

read_db $stage_dir/1_floorplan.odb
read_libraries

# On IHP scan_replace crashes once the grid is built, so it runs here. The
# chains are stitched after global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Until the chains are stitched, every scan enable joins scan_en and every
# scan input takes its own flop's output, so that no pin floats and the
# shift paths are timed and repaired for hold much as they will be.
set block    [ord::get_db_block]
set enable   [[$block findBTerm scan_en] getNet]
set replaced 0
set plain    0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        incr replaced
        set output [$inst findITerm Q]
        set data [expr {[$output getNet] ne "NULL" ? [$output getNet] : $enable}]
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $data
    } elseif {[string match sg13g2_df* $name]} {
        incr plain
    }
}
puts "scan: $replaced scan flops, $plain flops left without scan"
if {$plain > 0} {
    error "scan: $plain flops have no scan equivalent"
}

write_db $stage_dir/2_scan.odb
