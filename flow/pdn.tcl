# -----------------------------------------------------------------------------
# pdn.tcl : Metal5 and TopMetal1 supply grid
# -----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

read_db $stage_dir/2_scan.odb

# =============================================================================
# Global connections
# =============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================
# TopMetal1 straps run north to south over the whole L and carry the block's
# supply pins. TopMetal2 belongs to the chip, so the block draws none. The
# kit's 5 um spacing rule for wide lines (TM2.bR) is written for TopMetal2,
# but the straps keep to it anyway: under 5 um wide, 5 um apart.
set strap_width   4.0
set strap_spacing 5.0
set strap_pitch   60.48
set strap_offset  20.0

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# =============================================================================
# Macro grid
# =============================================================================
# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4. Metal5
# straps cross them at a 40 um pitch, so about a tenth of the Metal5 tracks
# over a bank carry supply and the rest stay free for signals.
set macro_width   2.0
set macro_spacing 4.0
set macro_pitch   40.0
set macro_offset  8.0

define_pdn_grid -name macros -macro -cells [list $bank_master $buffer_master] \
    -orient {R0 MX} -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_width -spacing $macro_spacing \
    -pitch $macro_pitch -offset $macro_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

write_db $stage_dir/3_pdn.odb
