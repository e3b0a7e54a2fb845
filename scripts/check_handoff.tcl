# Hand-off views check

set top nqe_top
set view_dir [expr {[info exists ::env(CHECK_HANDOFF)] ? $::env(CHECK_HANDOFF) : "build/handoff"}]
set platform_dir $::env(PLATFORM_DIR)
set corners {slow typical fast}
set modes {func shift}
set nets {VDD VSS}
set supply_layers {M8 M9}
set obs_layers {M1 M2 M3 M4 M5 M6 M7}
set failures 0

proc result {item passed text} {
  if {$passed} {
    puts "PASS $item $text"
  } else {
    puts "FAIL $item $text"
    incr ::failures
  }
}

# Run a step and keep what it printed
# A step that stops or prints an error or warning has failed.
proc quiet {script} {
  utl::teeStringBegin
  set stopped [catch {uplevel 1 $script} message]
  set printed [utl::teeStringEnd]
  set found [regexp -all -inline -line {^.*\[(?:ERROR|WARNING) [A-Z]+-[0-9]+\].*$} $printed]
  if {$stopped} { lappend found $message }
  return $found
}

# Check that every view is there
set views [list $top.lef $top.gds $top.v pins.csv port_timing.txt]
foreach corner $corners { lappend views ${top}_$corner.lib ${top}_$corner.spef }
foreach mode $modes { lappend views ${top}_$mode.sdc }
foreach net $nets { lappend views ${top}_ir_$net.csv ${top}_ir_$net.png }
set absent {}
foreach view $views {
  set path $view_dir/$view
  if {![file exists $path]} {
    lappend absent "$view missing"
  } elseif {[file size $path] == 0} {
    lappend absent "$view empty"
  }
}
result present [expr {![llength $absent]}] \
  [expr {[llength $absent] ? [join $absent ", "] : "[llength $views] views in $view_dir"}]

proc readable {view} { expr {[file exists $::view_dir/$view] && [file size $::view_dir/$view] > 0} }

# Link the netlist with the kit's views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    set issue [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$issue.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
set linked 0
set ports {}
if {[readable $top.v]} {
  set problems [quiet {
    read_verilog $view_dir/$top.v
    link_design $top
  }]
  if {[catch {ord::get_db_block} block]} { set block NULL }
  if {![llength $problems] && $block ne "NULL"} {
    set linked 1
    set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
    set chains [llength [lsearch -all $ports {scan_in*}]]
    result netlist [expr {$chains == 16}] "$top links, [llength $ports] ports, $chains scan inputs"
  } else {
    result netlist 0 "$top does not link: [lindex $problems 0]"
  }
} else {
  result netlist 0 "no netlist"
}

# Read each mode's constraints onto the netlist
foreach mode $modes {
  set view ${top}_$mode.sdc
  if {!$linked || ![readable $view]} {
    result sdc_$mode 0 "no linked netlist or no $view"
    continue
  }
  set problems [quiet { read_sdc $view_dir/$view }]
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  result sdc_$mode [expr {![llength $problems] && $clocks eq {clk db_clk}}] \
    [expr {[llength $problems] ? [lindex $problems 0] : "clocks $clocks"}]
}

# Read the abstract back
set master NULL
if {[readable $top.lef]} {
  set problems [quiet { read_lef $view_dir/$top.lef }]
  set master [[ord::get_db] findMaster $top]
  if {$master ne "NULL" && ![llength $problems]} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    result lef [expr {[$master getType] eq "BLOCK"}] [format "%s %s, %.3f x %.3f um" $top [$master getType] \
      [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
  } else {
    result lef 0 "read_lef gave no $top: [lindex $problems 0]"
    set master NULL
  }
} else {
  result lef 0 "no abstract"
}

proc layers_of {boxes} {
  lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]
}

if {$master ne "NULL"} {
  # Check the supply pins
  set supply {}
  foreach {net type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
      lappend supply "$net missing"
      continue
    }
    set layers [layers_of [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]]
    if {[$mterm getSigType] ne $type || $layers ne $supply_layers} {
      lappend supply "$net [$mterm getSigType] on [join $layers {, }]"
    }
  }
  result lef_supply [expr {![llength $supply]}] \
    [expr {[llength $supply] ? [join $supply "; "] : "VDD and VSS on [join $supply_layers {, }]"}]

  # Check the obstructions
  set layers [layers_of [$master getObstructions]]
  set covered 1
  foreach box [$master getObstructions] {
    if {[$box xMin] > 0 || [$box yMin] > 0 || [$box xMax] < [$master getWidth] || [$box yMax] < [$master getHeight]} {
      set covered 0
    }
  }
  result lef_obs [expr {$layers eq [lsort $obs_layers] && $covered}] \
    "obstructions on [join $layers {, }][expr {$covered ? {, over the whole block} : {, not over the whole block}}]"

  # Check that every port of the netlist has a pin with a shape
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {[llength $shapes]} { lappend pins [$mterm getName] }
  }
  set pins [lsort $pins]
  if {$linked} {
    set unmatched [concat [lmap port $ports { expr {$port in $pins ? [continue] : $port} }] \
                          [lmap pin $pins { expr {$pin in $ports ? [continue] : $pin} }]]
    result lef_pins [expr {![llength $unmatched]}] \
      "[llength $pins] pins with shapes for [llength $ports] ports[expr {[llength $unmatched] ? ", unmatched [lrange $unmatched 0 4]" : ""}]"
  } else {
    result lef_pins 0 "no linked netlist to compare with"
  }
} else {
  foreach item {lef_supply lef_obs lef_pins} { result $item 0 "no abstract to read" }
}

# Read each corner's timing view
foreach corner $corners {
  set view ${top}_$corner.lib
  if {![readable $view]} {
    result liberty_$corner 0 "no $view"
    continue
  }
  set problems [quiet { read_liberty $view_dir/$view }]
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if {[llength $problems] || ![llength $cell]} {
    result liberty_$corner 0 "$view does not read: [lindex $problems 0]"
    continue
  }
  if {$master eq "NULL"} {
    result liberty_$corner 0 "no abstract to compare with"
    continue
  }

  # Compare the ports bit by bit with the abstract's pins
  set names [lmap pin [get_lib_pins -quiet ${top}_$corner/$top/*] { get_name $pin }]
  set buses [lsort -unique [lmap pin $pins { regsub {\[[0-9]+\]$} $pin {} }]]
  set unmatched [concat [lmap name $names { expr {$name in $pins || $name in $buses ? [continue] : $name} }] \
                        [lmap pin $pins { expr {$pin in $names ? [continue] : $pin} }]]
  result liberty_$corner [expr {![llength $unmatched]}] \
    "${top}_$corner/$top[expr {[llength $unmatched] ? ", unmatched [lrange $unmatched 0 4]" : " has every pin of the abstract"}]"
}

# Check that each SPEF is whole
foreach corner $corners {
  set view ${top}_$corner.spef
  if {![readable $view]} {
    result spef_$corner 0 "no $view"
    continue
  }
  set handle [open $view_dir/$view]
  set head [read $handle 4096]
  seek $handle -256 end
  set tail [read $handle]
  close $handle
  set design [regexp "\\*DESIGN \"$top\"" $head]
  set whole [regexp {\*END\s*$} $tail]
  result spef_$corner [expr {$design && $whole}] \
    "[expr {$design ? "design $top" : "no design $top"}], [expr {$whole ? "ends on *END" : "cut short"}]"
}

# Check the drop tables
foreach net $nets {
  set view ${top}_ir_$net.csv
  if {![readable $view]} {
    result ir_$net 0 "no $view"
    continue
  }
  set handle [open $view_dir/$view]
  set header [gets $handle]
  set rows 0
  set worst 0.0
  set bad 0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] x y tile scale drop
    if {![string is double -strict $drop] || $drop < 0} { incr bad; continue }
    set worst [expr {max($worst, $drop)}]
    incr rows
  }
  close $handle
  set expected x_um,y_um,tile_um,power_scale,drop_mv,drop_pct,pins
  result ir_$net [expr {$header eq $expected && $rows > 0 && !$bad}] \
    [format "%d tiles, worst %.2f mV%s%s" $rows $worst [expr {$header eq $expected ? "" : ", header differs"}] \
      [expr {$bad ? ", $bad rows without a drop of 0 or more" : ""}]]
}

if {$failures} {
  puts "check handoff: $failures items failed"
  exit 1
}
puts "check handoff: all items passed"
