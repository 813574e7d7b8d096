# -----------------------------------------------------------------------------
# write_def.tcl : DEF copy of a database
# -----------------------------------------------------------------------------
# Usage: DATABASE=FILE.odb DEF=FILE.def [NO_FILL=1] openroad -exit scripts/write_def.tcl
read_db $::env(DATABASE)

# Fill removed in this session only, for a picture of the cell density
if {[info exists ::env(NO_FILL)] && $::env(NO_FILL)} {
    remove_fillers
}
write_def $::env(DEF)
