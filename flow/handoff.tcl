# Hand-off views of one corner

set corner $::env(VIEW_CORNER)
set stage_input build/nqe/11_final.odb
set stage_sdc constraints/nqe_views.sdc
set load_corners [list $corner]
set ::clock_tree_built 1
source flow/load.tcl
set_thread_count $::env(VIEW_THREADS)

set handoff_dir build/handoff
file mkdir $handoff_dir
puts "handoff: $corner corner from $stage_input and $stage_sdc"

# Extract and time
# The kit has one set of extraction rules, so every corner's SPEF holds the
# same values.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/${top}_$corner.spef
read_spef $handoff_dir/${top}_$corner.spef
report_worst_slack -max
report_worst_slack -min
report_clock_latency

# Stop at a driving cell on any input
# write_timing_model counts an input's driver into every arc from that pin,
# the clock pins' included, and the parent adds its own.
write_sdc $build_dir/handoff_$corner.sdc
set handle [open $build_dir/handoff_$corner.sdc]
set written [read $handle]
close $handle
if {[regexp -line {^set_driving_cell.*$} $written line]} {
  error "handoff: $stage_sdc drives an input: $line"
}

# Write the timing view
write_timing_model -library_name ${top}_$corner -cell_name $top $handoff_dir/${top}_$corner.lib

# Report the port paths and write the abstract and netlist at the slow corner
if {$corner eq "slow"} {
  # Report the worst path of each port group
  # Clock and reset pins have no budget of their own and stay out.
  set ports_dir $build_dir/handoff_ports
  file mkdir $ports_dir
  foreach group {m_axi db st ch dd} {
    set names [lmap port [get_ports ${group}_*] { get_full_name $port }]
    set names [lsearch -all -inline -not -regexp $names {^(db_clk|db_rst_n)$}]
    foreach direction {input output} {
      set ports [get_ports -filter "direction == $direction" $names]
      if {![llength $ports]} continue
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach delay {max min} {
        report_checks $side $ports -path_delay $delay -group_path_count 1 -format json > $ports_dir/${group}_${direction}_$delay.json
        report_checks $side $ports -path_delay $delay -group_path_count 1
      }
    }
  }

  # Write the abstract and the netlist
  write_abstract_lef -bloat_occupied_layers $build_dir/${top}_abstract.lef
  write_verilog -remove_cells [concat $filler_cells $decap_cells $tap_master] $handoff_dir/$top.v
}
