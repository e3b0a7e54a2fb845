# Placement repair

set stage_input build/nqe/6_scan_stitch.odb
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout
buffer_ports

# Hold each port's own net to its buffer
# Timing repair rebuilt logic onto an input's own net, past its buffer, and
# sign-off refuses a port that meets logic without a buffer.
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
repair_design

# Repair setup
repair_timing -setup -setup_margin $setup_margin

# Legalize
detailed_placement
check_placement
global_connect

# Stop at a supply pin that does not reach the grid
source flow/supply_check.tcl

# Stop at endpoints that no constraint reaches
utl::teeStringBegin
check_setup -unconstrained_endpoints
set unconstrained [utl::teeStringEnd]
if {[string trim $unconstrained] ne ""} {
  error "repair: unconstrained endpoints"
}

# Hold SLVT to its share of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {double($slvt) / $cells}]
puts [format "repair: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100 * $share}]]
if {$share > $slvt_limit} {
  error [format "repair: SLVT at %.1f%% of cells, over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout}

# Report the worst setup paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} > $build_dir/setup_paths.txt

# Report the worst setup endpoint of each unit
# A unit is named by the first two module instances (u_*) on the endpoint's
# path, as u_return.u_rdq or u_return.u_walker for all walkers. A clock gate
# counts with the unit around its wrapper, and registers of the top and
# output ports count as top.
utl::redirectStringBegin
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end
set endpoints [utl::redirectStringEnd]
set worst [dict create]
set failing [dict create]
foreach line [split $endpoints \n] {
  if {![regexp {^(\S+)\s+\((\S+)\).*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> endpoint cell slack]} continue
  set parts [lrange [split [lindex [split [string map {\\ {}} $endpoint] /] 0] .] 0 end-1]
  if {[string match ICG* $cell]} { set parts [lrange $parts 0 end-1] }
  set instances [lrange [lmap part $parts { expr {[string match u_* $part] ? $part : [continue]} }] 0 1]
  set unit [expr {[llength $instances] ? [join $instances .] : "top"}]
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} { dict set worst $unit $slack }
  dict incr failing $unit [expr {$slack < 0}]
}
set handle [open $build_dir/unit_slack.txt w]
puts $handle [format "%-32s %10s %8s" unit "slack (ps)" failing]
foreach item [lsort -real -index 1 [lmap {unit slack} $worst {list $unit $slack}]] {
  lassign $item unit slack
  puts $handle [format "%-32s %10.1f %8d" $unit $slack [dict get $failing $unit]]
}
close $handle
puts "repair: worst setup slack by unit in $build_dir/unit_slack.txt"

# Save
write_db $build_dir/7_repair.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
