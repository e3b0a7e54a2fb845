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

# Find the SRAM supply stripes that no via reaches
proc unjoined_stripes {block net} {
  set dbu [$block getDbUnitsPerMicron]
  set via_rows [dict create]
  foreach sbox [[lindex [$net getSWires] 0] getWires] {
    if {![$sbox isVia]} continue
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} { set via [$sbox getTechVia] }
    if {[[$via getBottomLayer] getName] ne "M4"} continue
    for {set row [expr {[$sbox yMin] / $dbu}]} {$row <= [$sbox yMax] / $dbu} {incr row} {
      dict lappend via_rows $row $sbox
    }
  }

  set stripes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] ne "M4"} continue
        set x0 [$rect xMin]
        set y0 [$rect yMin]
        set x1 [$rect xMax]
        set y1 [$rect yMax]
        set joined 0
        for {set row [expr {$y0 / $dbu}]} {$row <= $y1 / $dbu && !$joined} {incr row} {
          if {![dict exists $via_rows $row]} continue
          foreach sbox [dict get $via_rows $row] {
            if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
              set joined 1
              break
            }
          }
        }
        if {!$joined} { lappend stripes [list $inst $x0 $y0 $x1 $y1] }
      }
    }
  }
  return $stripes
}

# Join the stripes that the macro straps only touch
# The SRAMs of a column stand 0.48 um apart, inside the 0.5 um halo of the
# grid below, and pdngen keeps the straps of the SRAM above 0.072 um (the
# wide-metal spacing of M5) clear of that halo. They end 0.092 um above its
# edge, on its bottom VSS stripe, with no room for a via (PDN-0110). A
# smaller halo would also move the M7 straps of the hot SRAMs above and their
# vias to the mesh, which must stay as in release 1.0 for the top level. So
# each such strap is run on over the stripe and gets the via of its other
# stripes.
set m5 [[ord::get_db_tech] findLayer M5]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set stripes [unjoined_stripes $block $net]
  if {[llength $stripes] == 0} continue
  set swire [lindex [$net getSWires] 0]

  # Index the straps and their vias down to M4
  set straps {}
  set via_columns [dict create]
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} continue
      dict lappend via_columns [expr {([$sbox xMin] + [$sbox xMax]) / 2}] $sbox
    } elseif {[$sbox getTechLayer] eq $m5} {
      lappend straps $sbox
    }
  }

  # Run each strap that ends on a stripe over it
  foreach stripe $stripes {
    lassign $stripe inst x0 y0 x1 y1
    set count 0
    foreach strap $straps {
      if {[$strap xMin] < $x0 || [$strap xMax] > $x1} continue
      if {[$strap yMin] >= $y1 || [$strap yMax] <= $y0} continue
      if {[$strap yMin] <= $y0 && [$strap yMax] >= $y1} continue
      set column [expr {([$strap xMin] + [$strap xMax]) / 2}]
      set via NULL
      if {[dict exists $via_columns $column]} {
        foreach sbox [dict get $via_columns $column] {
          if {[$sbox yMin] >= [$strap yMin] && [$sbox yMax] <= [$strap yMax]} {
            set via [$sbox getBlockVia]
            break
          }
        }
      }
      if {$via eq "NULL"} continue
      if {[$strap yMin] > $y0} {
        odb::dbSBox_create $swire $m5 [$strap xMin] $y0 [$strap xMax] [$strap yMin] STRIPE $odb::dbSBox_VERTICAL
      }
      if {[$strap yMax] < $y1} {
        odb::dbSBox_create $swire $m5 [$strap xMin] [$strap yMax] [$strap xMax] $y1 STRIPE $odb::dbSBox_VERTICAL
      }
      odb::dbSBox_create $swire $via $column [expr {($y0 + $y1) / 2}] STRIPE
      incr count
    }
    puts [format "pdn: ran %d straps over the %s stripe at y %.3f of %s" \
      $count $net_name [expr {double($y0) / $dbu}] [$inst getName]]
  }
}

# Stop at a stripe that no via reaches
set unjoined 0
foreach net_name {VDD VSS} {
  foreach stripe [unjoined_stripes $block [$block findNet $net_name]] {
    lassign $stripe inst x0 y0
    puts [format "pdn: no via reaches the %s stripe at y %.3f of %s" \
      $net_name [expr {double($y0) / $dbu}] [$inst getName]]
    incr unjoined
  }
}
if {$unjoined > 0} {
  error "pdn: $unjoined SRAM supply stripes have no via"
}

# Stop at a grid that falls apart
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# Save
write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
