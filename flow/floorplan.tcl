# Floorplan

set stage_input build/synth/nqe_top.v
source flow/load.tcl

# Stop at endpoints that no constraint reaches
utl::teeStringBegin
check_setup -unconstrained_endpoints
set unconstrained [utl::teeStringEnd]
if {[string trim $unconstrained] ne ""} {
  error "floorplan: unconstrained endpoints"
}

# Find the macros by master
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set contexts [macros_of fakeram_256x128]
set slots [macros_of fakeram7_64x256]
set walk_states [macros_of fakeram7_128x64]
set stages [macros_of fakeregfile_128x64]
foreach {group count} [list contexts 2 slots 4 walk_states 2 stages 4] {
  if {[llength [set $group]] != $count} {
    error "floorplan: found [llength [set $group]] $group, expected $count"
  }
}

# Sum cell and macro area
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Hold the die of release 1.0
# The DPU top floorplans with the outline of release 1.0, so the die is read
# from the start of the frozen check instead of being sized from the netlist.
# Release 1.0 sized it for 52% starting utilization at 1.6:1.
set frozen_def signoff/nqe_release_1_0.def
set handle [open $frozen_def]
set frozen_text [read $handle]
close $handle
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $frozen_text -> frozen_dbu width height]} {
  error "floorplan: $frozen_def holds no die area"
}
if {$width % $frozen_dbu || $height % $frozen_dbu} {
  error "floorplan: the die in $frozen_def is not a whole number of microns"
}
set die_width [expr {$width / $frozen_dbu}]
set die_height [expr {$height / $frozen_dbu}]
set utilization [expr {($cell_area + $macro_area) / (($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin))}]
puts [format "floorplan: die %d x %d um (%.0f um2, %.2f:1), starting utilization %.1f%% (target %.0f%%)" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {double($die_width) / $die_height}] \
  [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
lassign [bump_grid $die_width] bump_x0 bump_columns
lassign [bump_grid $die_height] bump_y0 bump_rows
puts [format "floorplan: %d x %d bumps from (%.1f, %.1f) um" $bump_columns $bump_rows $bump_x0 $bump_y0]

# Snap the core to whole rows and sites
set rows [expr {int(($die_height - 2 * $core_margin) / $row_height)}]
set core_top [expr {$core_margin + $rows * $row_height}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] -site $site
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc master_size {inst} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# Place a macro on the pin tracks
# Every macro height is a whole number of M4 pitches, so a macro whose
# bottom sits on the pitch keeps its pins on track, and so does every macro
# abutted above or below it. A north edge that is flush with the core lies
# under one pitch below it.
proc place_on_tracks {inst x y orientation} {
  set y [expr {floor($y / $::macro_pitch_y + 1e-6) * $::macro_pitch_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Place the context SRAMs
# Both hang from the north edge in the west third, pins facing each other
# across the arbiter and the context update logic.
lassign [master_size [lindex $contexts 0]] context_width context_height
set context_west_x $core_x0
set context_east_x [expr {$context_west_x + $context_width + $context_gap}]
set context_y [expr {$core_y1 - $context_height}]
place_on_tracks [lindex $contexts 0] $context_west_x $context_y MY
place_on_tracks [lindex $contexts 1] $context_east_x $context_y R0

# Place the slot SRAMs
# Two columns of two abutted banks hang from the north edge in the centre,
# pins facing the SQE mover between the columns.
lassign [master_size [lindex $slots 0]] slot_width slot_height
set slot_west_x [expr {$context_east_x + $context_width + $context_to_slot}]
set slot_east_x [expr {$slot_west_x + $slot_width + $slot_gap}]
set slot_y1 [expr {$core_y1 - $slot_height}]
set slot_y0 [expr {$slot_y1 - $stack_gap - $slot_height}]
place_on_tracks [lindex $slots 0] $slot_west_x $slot_y1 MY
place_on_tracks [lindex $slots 1] $slot_west_x $slot_y0 MY
place_on_tracks [lindex $slots 2] $slot_east_x $slot_y1 R0
place_on_tracks [lindex $slots 3] $slot_east_x $slot_y0 R0

# Place the staging banks
# One abutted column hangs from the north edge just inside the AXI strip,
# all pins facing west towards the walkers.
lassign [master_size [lindex $stages 0]] stage_width stage_height
set stage_x [expr {$core_x1 - $axi_strip - $stage_width}]
set index 0
foreach inst $stages {
  set y [expr {$core_y1 - ($index + 1) * $stage_height - $index * $stack_gap}]
  place_on_tracks $inst $stage_x $y R0
  incr index
}

# Keep cells out of the strip east of the staging column
set strip_x0 [[[lindex $stages 0] getBBox] xMax]
set strip_y0 [tcl::mathfunc::min {*}[lmap inst $stages { expr {[[$inst getBBox] yMin]} }]]
odb::dbBlockage_create $block $strip_x0 $strip_y0 [$core xMax] [$core yMax]
puts [format "floorplan: no cells east of the staging column, %.2f to %.2f um above %.2f um" \
  [expr {$strip_x0 / double($dbu)}] $core_x1 [expr {$strip_y0 / double($dbu)}]]

# Place the walk-state SRAMs
# A stacked pair hangs from the north edge west of the staging column,
# pins facing east towards the walkers.
lassign [master_size [lindex $walk_states 0]] walk_state_width walk_state_height
set walk_state_x [expr {$stage_x - $walk_state_to_stage - $walk_state_width}]
set index 0
foreach inst $walk_states {
  set y [expr {$core_y1 - ($index + 1) * $walk_state_height - $index * $stack_gap}]
  place_on_tracks $inst $walk_state_x $y MY
  incr index
}

# Check the macros
# Each macro lies inside the core and overlaps no other. Towards each side it
# stands within stack_gap of its neighbour or the core edge or leaves a
# channel of at least channel_min.
set macros [concat $contexts $slots $walk_states $stages]
set tolerance [expr {round(($stack_gap + $macro_pitch_y) * $dbu)}]
set channel_dbu [expr {round($channel_min * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  set gaps [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                 south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$obox xMax]) - max([$box xMin], [$obox xMin])}]
    set overlap_y [expr {min([$box yMax], [$obox yMax]) - max([$box yMin], [$obox yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
    if {$overlap_y > 0 && [$obox xMin] >= [$box xMax]} { dict set gaps east [expr {min([dict get $gaps east], [$obox xMin] - [$box xMax])}] }
    if {$overlap_y > 0 && [$obox xMax] <= [$box xMin]} { dict set gaps west [expr {min([dict get $gaps west], [$box xMin] - [$obox xMax])}] }
    if {$overlap_x > 0 && [$obox yMin] >= [$box yMax]} { dict set gaps north [expr {min([dict get $gaps north], [$obox yMin] - [$box yMax])}] }
    if {$overlap_x > 0 && [$obox yMax] <= [$box yMin]} { dict set gaps south [expr {min([dict get $gaps south], [$box yMin] - [$obox yMax])}] }
  }
  dict for {side gap} $gaps {
    if {$gap > $tolerance && $gap < $channel_dbu} {
      error "floorplan: [$inst getName] leaves [format %.2f [expr {$gap / double($dbu)}]] um to the $side, under $channel_min um"
    }
  }
  puts [format "floorplan: %-28s %-4s %s" [$inst getName] [$inst getOrient] \
    [join [lmap {side gap} $gaps {format "%s %.2f" $side [expr {$gap / double($dbu)}]}] ", "]]
  $inst setPlacementStatus FIRM
}

# Keep the channel mouths clear
# Each narrow channel between two macro groups opens to the south where the
# shorter group ends. A soft blockage just outside that mouth keeps global
# placement from crowding the way in; repair may still put buffers there.
proc group_bottom {insts} {
  tcl::mathfunc::min {*}[lmap inst $insts { expr {[[$inst getBBox] yMin] / double($::dbu)} }]
}
proc group_edge {insts side} {
  set edges [lmap inst $insts { expr {[[$inst getBBox] $side] / double($::dbu)} }]
  expr {$side eq "xMin" ? [tcl::mathfunc::min {*}$edges] : [tcl::mathfunc::max {*}$edges]}
}
set east_context [lindex $contexts 1]
set west_slots [lrange $slots 0 1]
set east_slots [lrange $slots 2 3]
foreach {west east} [list $east_context $west_slots $east_slots $walk_states $walk_states $stages] {
  set x0 [group_edge $west xMax]
  set x1 [group_edge $east xMin]
  set mouth [expr {max([group_bottom $west], [group_bottom $east])}]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round(($mouth - $mouth_depth) * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($mouth * $dbu)}]]
  $blockage setSoft
  puts [format "floorplan: soft blockage %.2f to %.2f um at the mouth %.2f um" $x0 $x1 $mouth]
}

proc ports_like {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}

# Check that each edge holds its pins
# Pins on one edge take one layer at two tracks apiece, away from the corners.
set third [expr {$die_width / 3.0}]
set tech [$::block getTech]
set pitch_horizontal [expr {[[$tech findLayer $pin_layer_horizontal] getPitch] / double($dbu)}]
set pitch_vertical [expr {[[$tech findLayer $pin_layer_vertical] getPitch] / double($dbu)}]
foreach {edge patterns length pitch} [list \
  east {m_axi_*} $die_height $pitch_horizontal \
  north {db_*} $die_width $pitch_vertical \
  south {st_* ch_* dd_* clk} $die_width $pitch_vertical \
  west {rst_n scan_*} $die_height $pitch_horizontal] {
  set count [llength [ports_like $patterns]]
  set places [expr {int(($length - 2 * $pin_corner_keepout) / ($pitch * $pin_min_tracks))}]
  puts [format "floorplan: %s edge %d pins, %d places (%.0f%%)" $edge $count $places [expr {100.0 * $count / $places}]]
  if {$count > $places} {
    error "floorplan: $count pins do not fit on the $edge edge ($places places)"
  }
}

# Place the pins as release 1.0 placed them
# The DPU top floorplans with the abstract of release 1.0, so every pin takes
# its layer, shape and place from the start of the frozen check instead of
# the pin placer. Release 1.0 placed them with the edge regions above: AXI
# east, doorbell north between the context SRAMs, status, header and
# descriptor streams south in thirds, clk near the south-west corner, reset
# and scan west.
if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $frozen_text -> pin_text]} {
  error "floorplan: $frozen_def holds no PINS section"
}
set placed 0
foreach record [lrange [split [string map [list "\n    - " "\x01"] "\n$pin_text"] "\x01"] 1 end] {
  if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (PLACED|FIXED) \( (\d+) (\d+) \) N ;} \
      $record -> name layer_name x1 y1 x2 y2 status x y]} {
    error "floorplan: unread pin in $frozen_def: [string range $record 0 80]"
  }
  set bterm [$block findBTerm [string map {\\ {}} $name]]
  if {$bterm eq "NULL"} {
    error "floorplan: $frozen_def names pin $name, which the netlist lacks"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus [string map {FIXED FIRM} $status]
  incr placed
}
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: $placed pins placed from $frozen_def, the netlist has [llength [$block getBTerms]]"
}
puts "floorplan: $placed pins placed as in $frozen_def"

# Save
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
