# Top power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay M7, M8 and M9 straps over the whole die; the M9 straps are the supply pins.
# The top's rails climb to M7 by via stacks alone, because M5 or M6 straps would cross the tiles' own M5 and M6.
# One M7 pair is centred on the rows of the east band, which no other strap reaches.
set band_middle [expr {($tile_x + $tile_width + $halo_x + $die_width) / 2}]
set m7_offset [expr {fmod($band_middle - 1.5 * $m7_width, $m7_pitch)}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset $m7_offset

# Centre one more M7 pair on the regfiles where that pitch puts none over them, because their own grid reaches the top's on M7 alone.
set regfile_width [expr {double([[[ord::get_db] findMaster fakeregfile_64x64] getWidth]) / $dbu}]
if {$m7_offset + 3 * $m7_width > $regfile_width} {
  add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch \
    -offset [expr {($regfile_width - 3 * $m7_width) / 2}] -number_of_straps 1
}

add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}

# Space the cuts above M6 wider than pdngen does, as the kit's via spacing rules ask.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Keep the macro grids within half the rows' keep-out, so that no rail beside a macro loses its vias to them.
set grid_halo [list [expr {$halo_x / 2}] [expr {$halo_y / 2}]]

# Drop M7 onto each tile's M6 supply straps.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -halo $grid_halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Cross each memory's M4 supply pins with M5 straps, and climb to M7 through M6 straps of its own.
# Space the M5 pairs over the profile SRAMs twice as far apart, which frees 64 M5 tracks over each for the nets that pass it.
# A profile SRAM draws about 1 mW, which seven or eight pairs still carry. Put the M6 pairs over the history regfiles twice as close,
# because at full load the static drop peaked at 2.02 % in the north regfile's own grid, over the top's 2.0 %.
foreach {grid masters m5 m6} [list profiles fakeram7_64x256 [expr {2 * $m5_pitch}] $m6_pitch \
    histories fakeregfile_64x64 $m5_pitch [expr {$m6_pitch / 2}]] {
  define_pdn_grid -name $grid -macro -cells $masters -voltage_domains CORE -halo $grid_halo
  add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing 0.072 -pitch $m5 -offset 0.5
  add_pdn_stripe -grid $grid -layer M6 -width $m6_width -spacing 0.096 -pitch $m6 -offset $m6_offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out and drop analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
