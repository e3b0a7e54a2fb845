# Taps

set stage_input build/nqe/1_floorplan.odb
source flow/load.tcl

# Cut the rows around the macros and tap every row piece
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Clear the strip east of the staging column
# The strip under the floorplan's hard blockage holds no cells, so the row
# pieces that reach into it and their taps go.
proc overlaps {box outer} {
  expr {[$box xMax] > [$outer xMin] && [$box xMin] < [$outer xMax] &&
        [$box yMax] > [$outer yMin] && [$box yMin] < [$outer yMax]}
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  set rows 0
  set taps 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $area]} { odb::dbRow_destroy $row; incr rows }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $area]} { odb::dbInst_destroy $inst; incr taps }
  }
  puts "taps: $rows row pieces and $taps taps removed under a hard blockage"
}

# Save
write_db $build_dir/2_taps.odb
write_def $build_dir/2_taps.def
