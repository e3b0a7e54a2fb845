# NQE synthesis

set root [pwd]
set platform $env(PLATFORM_DIR)
set out $env(SYNTH_DIR)
file mkdir $out

# Read the slow corner
# The first library sets the units (ps, fF). LVT comes first so that it gives
# the registers and clock cells; RVT and SLVT join the mix for speed and leakage.
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}

# Read the memory macros last
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set_thread_count $env(SYNTH_THREADS)

# Bar cells
# DFFHQx4 has no scan twin, so registers must map to DFFHQN, which the layout
# swaps for SDFH. The fractional-drive cells crowd the pins of the lower metal.
set_dont_use {DFFHQx4* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register of the RTL
# Sign-off matches registers by name, and it can't follow constant or equal
# registers that synthesis would otherwise join or drop.
set_reset_inputs {rst_n db_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read a copy of the RTL
# The copy in the build folder is what the equivalence check proves the
# layout against, so an edit of the RTL during a run can't split the two.
set list_file $env(RTL_LIST)
set copy_dir $out/rtl
file delete -force $copy_dir
file mkdir $copy_dir
set sources {}
set handle [open $list_file]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[file pathtype $line] ne "absolute" && ![file exists $line]} {
    set line [file join [file dirname $list_file] $line]
  }
  set copy [file join $copy_dir [file tail $line]]
  if {[file exists $copy]} {
    error "synth: two sources named [file tail $line]"
  }
  file copy $line $copy
  lappend sources $copy
}
close $handle
set handle [open $copy_dir/files.f w]
puts $handle [join $sources \n]
close $handle
puts "synth: [llength $sources] sources from $list_file, copied to $copy_dir"
read_rtl -top nqe_top {*}$sources

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Build at high effort
# At the default effort the cell count moves by some 2% with any edit of the
# RTL, which is more than the margin under the size limit. High effort keeps
# the better of two builds and gives fewer cells and more slack.
synthesize -effort high -stages $out/stages

# Write the netlist and reports
write_netlist $out/nqe_top.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
write_register_record $out/registers.tsv

# Count cells as sign-off does
# logic_cells leaves buffers and ties out; macros count as cells here.
set counts [dict create cells 0 buffers 0 ties 0 registers 0 clock_gates 0 macros 0 slvt 0]
set handle [open $out/cells.txt]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s*(\d+)\s+[0-9.]+\s+(\S+)$} $line -> count cell] || $cell eq "cells"} continue
  dict incr counts cells $count
  if {[string match BUF* $cell]} { dict incr counts buffers $count }
  if {[string match TIE* $cell]} { dict incr counts ties $count }
  if {[string match DFF* $cell]} { dict incr counts registers $count }
  if {[string match ICG* $cell]} { dict incr counts clock_gates $count }
  if {[string match fake* $cell]} { dict incr counts macros $count }
  if {[string match *_SL $cell]} { dict incr counts slvt $count }
}
close $handle
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set handle [open $out/cell_count.txt w]
dict for {name value} $counts {
  puts $handle "$name $value"
  puts "synth: $name $value"
}
close $handle
