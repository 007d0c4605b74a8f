# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Place the last M6 pair just inside the north edge. The tap and output registers in the north rows otherwise hang
# on M5 straps up to 7 um past the last pair, where the block's drop is worst.
set core_height [ord::dbu_to_microns [[ord::get_db_core] dy]]
set logic_m6_offset [expr {fmod($core_height - $logic_m6_north_inset, $logic_strap_pitch)}]

# Core grid: rails, M5 and M6 straps over the logic, M7 straps, and the M8 and M9 mesh whose M9 straps are the pins
define_pdn_grid -name core_grid -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.12 -pitch $logic_strap_pitch -offset 1.0
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.288 -pitch $logic_strap_pitch -offset $logic_m6_offset
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 3.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 3.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# Space the V6 and V8 cuts wider than the via rules give, since the default arrays break the kit's cut spacing
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: denser M5 and M6 straps onto the M4 supply pins, because the band draws more current than the logic.
# M7 stays at 5.4 um. A further M7 strap under an M8 strap of its own net would add V7 cuts, which change M8, and
# M8 must stay as in release 1.1.
define_pdn_grid -name sram_grid -macro -cells $macro_cell -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.12 -pitch $sram_strap_pitch -offset 0.6
add_pdn_stripe -grid sram_grid -layer M6 -width 0.288 -spacing 0.288 -pitch $sram_strap_pitch -offset 0.6
add_pdn_stripe -grid sram_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid sram_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 1.0
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram_grid -layers {M7 M8}
add_pdn_connect -grid sram_grid -layers {M8 M9} -cut_pitch 0.114

pdngen

