source flow/settings.tcl
set_thread_count $thread_count
set out_dir $build_dir/3_pdn
file mkdir $out_dir

read_db $build_dir/2_floorplan/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3

# The M6 straps start at the top of the trunk channel between the bank rows,
# and the channel is narrower than their pitch, so it carries no M6 strap.
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set channel_top [expr {$core_uy - [$bank_master getHeight] / double($dbu) - $macro_halo - $core_ly}]
set m6_offset [expr {fmod($channel_top, $m6_pitch)}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.96 -pitch $m7_pitch -offset 2.0

# The M8 and M9 mesh puts VDD straps on multiples of the mesh pitch from the
# die origin and VSS straps halfway between, so two straps of each rail lie
# under every bump of the 50 um arrays.
set mesh_offset [expr {ceil($core_lx / $mesh_pitch) * $mesh_pitch - $core_lx}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own via arrays break the kit's V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' M4 supply rails take vias from the M5 straps that cross them.
define_pdn_grid -name macros -macro -cells $macro_masters -orient $macro_orientations \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/3_pdn.odb
