# Power grid

set stage_input build/nqe/2_taps.odb
source flow/load.tcl

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the mesh straps under the bump pads
# VDD straps are centred a quarter strap pitch before each bump line and VSS
# straps a quarter after, so each pad covers one strap of each rail on M8
# and on M9. The offset counts from the core edge to the centre of the first
# VDD strap.
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set bump_x0 [lindex [bump_grid [expr {[$die dx] / double($dbu)}]] 0]
set bump_y0 [lindex [bump_grid [expr {[$die dy] / double($dbu)}]] 0]
set mesh_first_x [expr {$bump_x0 - $mesh_pitch / 4.0 - [$core xMin] / double($dbu)}]
set mesh_first_y [expr {$bump_y0 - $mesh_pitch / 4.0 - [$core yMin] / double($dbu)}]
while {$mesh_first_x >= $mesh_pitch} { set mesh_first_x [expr {$mesh_first_x - $mesh_pitch}] }
while {$mesh_first_y >= $mesh_pitch} { set mesh_first_y [expr {$mesh_first_y - $mesh_pitch}] }
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing -offset $mesh_first_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing -offset $mesh_first_x
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Join the macro supply stripes
# The SRAMs bring VDD and VSS as M4 stripes every 0.77 um. The core's M5
# straps, one a rail every 5.4 um, left the staging banks 24 mV below their
# rail in the virus run, so a macro grid lays M5 straps over every SRAM, one
# a rail every 1.08 um, with vias down to the stripes and up to the core's
# M6 straps. The hot SRAMs also get M6 straps every 1.08 um and M7 straps
# every 2.16 um, with vias up to the mesh. The halo stays small, so that the
# rows beside an SRAM keep the core's straps.
define_pdn_grid -name hot_macros -macro -cells $hot_macro_masters -voltage_domains CORE -halo $macro_grid_halo
add_pdn_stripe -grid hot_macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_stripe -grid hot_macros -layer M6 -width $m6_width -pitch $macro_m6_pitch -offset $macro_m6_offset
add_pdn_stripe -grid hot_macros -layer M7 -width $m7_width -pitch $macro_m7_pitch -offset $macro_m7_offset
add_pdn_connect -grid hot_macros -layers {M4 M5}
add_pdn_connect -grid hot_macros -layers {M5 M6}
add_pdn_connect -grid hot_macros -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid hot_macros -layers {M7 M8}

define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Stop at a grid that falls apart
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# Save
write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
