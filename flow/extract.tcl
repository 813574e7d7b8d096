# -----------------------------------------------------------------------------
# extract.tcl : parasitics of the routed database
# -----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

# Extraction drops the router's patches from the wires in memory, and a
# detailed route of that database then stops on non-orthogonal wires
# (DRT-1010). The ECO stage therefore reads this SPEF from a session of its
# own. With EXTRACT_DATABASE and EXTRACT_SPEF, the stage extracts that
# database (a release's, for its change stage) and stops there.
if {[info exists ::env(EXTRACT_DATABASE)]} {
    read_db $::env(EXTRACT_DATABASE)
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(EXTRACT_SPEF)
    exit 0
}
read_db $stage_dir/6_route.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_route.spef

# =============================================================================
# Extracted timing
# =============================================================================
source [file dirname [info script]]/corners.tcl
read_corners
set ::clock_tree_built 1

# The port budgets' reference register is picked by its clock arrival when
# the constraints are read, so the parasitics come first, as in sign-off,
# and again after the constraints for the output loads that they set
read_corner_parasitics $stage_dir/6_route.spef
load_func_timing
read_corner_parasitics $stage_dir/6_route.spef
report_stage 6_route_extracted
