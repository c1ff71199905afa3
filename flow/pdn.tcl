# ----------------------------------------------------------------------------
# pdn.tcl   power grid from M1 rails to the M8 and M9 mesh
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# The mesh reaches M6 through straps on M7. A stack from M5 straight to M8
# leaves M6 and M7 landing pads one via wide, which break the M6 width and
# V7 enclosure rules.
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $mesh_pitch -offset $m7_offset

set m8_spacing [expr {$m6_pitch - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $m8_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $m8_spacing -pitch $mesh_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch_m6
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $via_cut_pitch_m6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_cut_pitch_m9

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins run across the macro on M4 and meet the core's M5 straps.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_row_halo $macro_halo $macro_row_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which the grid analysis refuses.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD -floorplanning -error_file $reports_dir/floorplan_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $reports_dir/floorplan_vss.rpt
