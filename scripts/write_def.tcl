# -----------------------------------------------------------------------------
# write_def.tcl : DEF copy of a database
# -----------------------------------------------------------------------------
# Usage: DATABASE=FILE.odb DEF=FILE.def openroad -exit scripts/write_def.tcl
read_db $::env(DATABASE)
write_def $::env(DEF)
