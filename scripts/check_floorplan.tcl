# Floorplan and scan check

source flow/settings.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/placed.def"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc um {value} { expr {$value / double($::dbu)} }

# Read the open items
# A failed item whose key (check_floorplan.ITEM) stands in signoff/pending is printed
# as OPEN with its reason and fails nothing. CHECK_PENDING names another list.
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set open_items [dict create]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(check_floorplan\.\S+)\s+(.*)$} [string trim $line] -> key reason]} { dict set open_items $key $reason }
  }
  close $handle
}
proc check {name ok detail} {
  set key check_floorplan.$name
  if {$ok} {
    puts [format "%-4s %-22s %s" PASS $name $detail]
  } elseif {[dict exists $::open_items $key]} {
    puts [format "%-4s %-22s %s (open: %s)" OPEN $name $detail [dict get $::open_items $key]]
  } else {
    puts [format "%-4s %-22s %s" FAIL $name $detail]
    incr ::failures
  }
}
puts "check floorplan: $def_file"

# Die and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
lassign [bump_grid $die_width] bump_x0 bump_columns
lassign [bump_grid $die_height] bump_y0 bump_rows
set pad_x1 [expr {$bump_x0 + ($bump_columns - 1) * $bump_pitch + $bump_pad / 2.0}]
set pad_y1 [expr {$bump_y0 + ($bump_rows - 1) * $bump_pitch + $bump_pad / 2.0}]
check bump_pads [expr {$bump_x0 >= $bump_pad / 2.0 && $bump_y0 >= $bump_pad / 2.0 && $pad_x1 <= $die_width && $pad_y1 <= $die_height}] \
  [format "%d x %d pads from (%.1f, %.1f) um inside the %.2f x %.2f um die" $bump_columns $bump_rows $bump_x0 $bump_y0 $die_width $die_height]
check die_aspect [expr {$aspect >= $die_aspect_min && $aspect <= $die_aspect_max}] \
  [format "%.2f (%.2f to %.2f)" $aspect $die_aspect_min $die_aspect_max]
set area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend macros $inst }
  if {[$master isBlock] || [$master getType] eq "CORE" || [$master getType] eq "CORE_WELLTAP"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
check utilization [expr {$utilization <= $placed_utilization_limit}] \
  [format "%.1f%% of the core after placement (at most %.0f%%)" [expr {100 * $utilization}] [expr {100 * $placed_utilization_limit}]]

# SLVT share of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
check slvt_share [expr {$cells > 0 && $share <= $slvt_limit}] \
  [format "%d of %d cells (%.1f%%, at most %.0f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]

# Macros
proc macros_of {master} {
  lmap inst $::macros { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }
}
proc west_first {insts} {
  lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts
}
set expected {fakeram_256x128 2 fakeram7_64x256 4 fakeram7_128x64 2 fakeregfile_128x64 4}
dict for {master count} $expected {
  check "count $master" [expr {[llength [macros_of $master]] == $count}] "[llength [macros_of $master]] of $count"
}

# Each context SRAM faces the other, each slot column faces the mover
# between the columns, staging pins face west and walk-state pins east.
set orientation_faults {}
foreach {master rule} {fakeram_256x128 pair fakeram7_64x256 pair fakeregfile_128x64 R0 fakeram7_128x64 MY} {
  set insts [west_first [macros_of $master]]
  set middle 0
  if {[llength $insts]} {
    set middle [expr {([[[lindex $insts 0] getBBox] xMin] + [[[lindex $insts end] getBBox] xMax]) / 2.0}]
  }
  foreach inst $insts {
    set want $rule
    if {$rule eq "pair"} {
      set want [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 < $middle ? "MY" : "R0"}]
    }
    if {[$inst getOrient] ne $want} { lappend orientation_faults "[$inst getName] [$inst getOrient], not $want" }
  }
}
check macro_orientation [expr {[llength $orientation_faults] == 0}] [join [concat [list "12 macros"] $orientation_faults] "; "]

set north_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set gap [expr {[$core yMax] - [$box yMax]}]
  set stacked 0
  foreach other $macros {
    set obox [$other getBBox]
    set above [expr {[$obox yMin] - [$box yMax]}]
    if {$other ne $inst && $above >= 0 && $above <= round(($stack_gap + $macro_pitch_y) * $dbu) &&
        [$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin]} { set stacked 1 }
  }
  if {!$stacked && ($gap < 0 || $gap >= round($macro_pitch_y * $dbu))} { lappend north_faults "[$inst getName] [format %.3f [um $gap]] um" }
}
check macro_north [expr {[llength $north_faults] == 0}] [join [concat [list "every group hangs from the north edge"] $north_faults] "; "]

# Keep-outs
# Every side of a macro stands within stack_gap of a neighbour or the core
# edge or leaves a channel of channel_min, and no cell but a tap stands in a
# macro's halo.
set channel_faults {}
set tolerance [expr {round(($stack_gap + $macro_pitch_y) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set gaps [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                 south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$obox xMax]) - max([$box xMin], [$obox xMin])}]
    set overlap_y [expr {min([$box yMax], [$obox yMax]) - max([$box yMin], [$obox yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} { lappend channel_faults "[$inst getName] overlaps [$other getName]" }
    if {$overlap_y > 0 && [$obox xMin] >= [$box xMax]} { dict set gaps east [expr {min([dict get $gaps east], [$obox xMin] - [$box xMax])}] }
    if {$overlap_y > 0 && [$obox xMax] <= [$box xMin]} { dict set gaps west [expr {min([dict get $gaps west], [$box xMin] - [$obox xMax])}] }
    if {$overlap_x > 0 && [$obox yMin] >= [$box yMax]} { dict set gaps north [expr {min([dict get $gaps north], [$obox yMin] - [$box yMax])}] }
    if {$overlap_x > 0 && [$obox yMax] <= [$box yMin]} { dict set gaps south [expr {min([dict get $gaps south], [$box yMin] - [$obox yMax])}] }
  }
  dict for {side gap} $gaps {
    if {$gap < 0 || ($gap > $tolerance && $gap < round($channel_min * $dbu))} {
      lappend channel_faults [format "%s %.2f um %s" [$inst getName] [um $gap] $side]
    }
  }
}
check macro_channels [expr {[llength $channel_faults] == 0}] \
  [join [concat [list "stacked or at least $channel_min um"] $channel_faults] "; "]

set halo [expr {round($macro_row_halo * $dbu)}]
set halo_faults 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
        [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      incr halo_faults
      break
    }
  }
}
check macro_halo [expr {$halo_faults == 0}] "$halo_faults cells within $macro_row_halo um of a macro"

# Strip east of the staging column
set stages [macros_of fakeregfile_128x64]
set strip_cells 0
if {[llength $stages]} {
  set strip_x0 [tcl::mathfunc::max {*}[lmap inst $stages { expr {[[$inst getBBox] xMax]} }]]
  set strip_y0 [tcl::mathfunc::min {*}[lmap inst $stages { expr {[[$inst getBBox] yMin]} }]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    if {[$box xMax] > $strip_x0 && [$box yMax] > $strip_y0} { incr strip_cells }
  }
}
check east_strip [expr {[llength $stages] == 4 && $strip_cells == 0}] \
  "$strip_cells cells east of the staging column, [llength $stages] staging banks"

# Pin sides
set third [expr {[$die dx] / 3.0}]
set rules {
  m_axi_* east 0 1
  db_*    north 0 1
  st_*    south 0 1
  ch_*    south 1 2
  dd_*    south 2 3
  rst_n   west 0 1
  scan_*  west 0 1
}
set pin_faults {}
set pins_checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set side [expr {$x <= [$die xMin] ? "west" : ($x >= [$die xMax] ? "east" : ($y <= [$die yMin] ? "south" : ($y >= [$die yMax] ? "north" : "inside")))}]
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {[$box xMax] >= [$die xMax]} { set side east }
  if {[$box yMin] <= [$die yMin]} { set side south }
  if {[$box yMax] >= [$die yMax]} { set side north }
  if {$name eq "clk"} {
    incr pins_checked
    set corner [expr {$third / 10.0}]
    if {$side ni {south west} || $x > [$die xMin] + $corner || $y > [$die yMin] + $corner} {
      lappend pin_faults [format "clk at (%.3f, %.3f) um, not within %.1f um of the south-west corner" \
        [um [expr {$x - [$die xMin]}]] [um [expr {$y - [$die yMin]}]] [um $corner]]
    }
    continue
  }
  set matched 0
  foreach {pattern want from to} $rules {
    if {![string match $pattern $name]} continue
    set matched 1
    incr pins_checked
    if {$side ne $want} {
      lappend pin_faults "$name on the $side edge, not $want"
    } elseif {$want in {south north} && ($x < $from * $third || $x > $to * $third)} {
      lappend pin_faults "$name outside its part of the $want edge"
    }
    break
  }
  if {!$matched} { lappend pin_faults "$name has no side" }
}
check pin_sides [expr {[llength $pin_faults] == 0}] \
  [join [concat [list "$pins_checked pins"] [lrange $pin_faults 0 4]] "; "]

# Routing layers
# Signals keep to M1 to top_layer of the specification; the layers above
# carry supply straps only.
set handle [open signoff/nqe.limits.toml]
regexp {top_layer\s*=\s*"(M\d+)"} [read $handle] -> spec_top
close $handle
set flow_top [lindex [split $signal_layers -] end]
check flow_layers [expr {$flow_top eq $spec_top}] "signals up to $flow_top, specification $spec_top"
set top_level [[[$block getTech] findLayer $spec_top] getRoutingLevel]
set layer_faults {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend layer_faults "pin [$bterm getName]" }
    }
  }
}
# The database gives no shapes of signal wires here, so the DEF's regular
# nets are read for any layer above the top one.
set upper_layers {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend upper_layers [$layer getName] }
}
set handle [open $def_file]
set in_nets 0
set current ""
while {[gets $handle line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS \d+} $line]} { set in_nets 1 }
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set current $name }
  foreach layer $upper_layers {
    if {[regexp "(ROUTED|NEW)\\s+$layer\\s" $line]} {
      if {[lsearch -exact $layer_faults "net $current"] < 0} { lappend layer_faults "net $current" }
    }
  }
}
close $handle
check signal_layers [expr {[llength $layer_faults] == 0}] [join [concat [list "nothing above $spec_top"] [lrange $layer_faults 0 4]] "; "]

# Scan chains
# Trace each chain from scan_in through SI and QN (and lockup latches) to
# scan_out, and find the clock port behind each flop.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other; break } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
      if {[llength $inputs] != 1} { return "" }
      set next [lindex $inputs 0]
    }
    set iterm $next
  }
  return ""
}
# Find the next scan input behind a net, through buffers and inverters that
# repair may have put on the way.
proc scan_load {net} {
  set queue [list $net]
  for {set index 0} {$index < [llength $queue] && $index < 256} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && $master eq $::lockup_master)} { return $iterm }
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return ""
}
proc reaches {net target} {
  set queue [list $net]
  for {set index 0} {$index < [llength $queue] && $index < 256} {incr index} {
    set current [lindex $queue $index]
    if {$current eq $target} { return 1 }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return 0
}
# A synchronizer's first stage is named so, or takes a flop of the other
# clock into D through at most three gates.
proc first_stage {inst} {
  if {[string match $::sync_first_stage_pattern [string map {\\ {}} [$inst getName]]]} { return 1 }
  set clock [clock_port [$inst findITerm CLK]]
  set pins [list [$inst findITerm D]]
  for {set depth 0} {$depth < 4 && [llength $pins]} {incr depth} {
    set next {}
    foreach pin $pins {
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[regexp {^(SDFH|DFF)} [[$source getMaster] getName]]} {
          if {[clock_port [$source findITerm CLK]] ne $clock} { return 1 }
          continue
        }
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} { lappend next $input }
        }
      }
    }
    set pins $next
  }
  return 0
}
set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
set lengths {}
set chain_faults {}
set seen 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || $out eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set last_clock ""
  set latched 0
  for {set steps 0} {$steps < 100000} {incr steps} {
    if {$length > 0 && [reaches $net [$out getNet]]} break
    set load [scan_load $net]
    if {$load eq ""} { lappend chain_faults "chain $chain breaks after $length flops"; break }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set clock [clock_port [$inst findITerm CLK]]
      if {$last_clock ne "" && $clock ne $last_clock && !$latched} {
        lappend chain_faults "chain $chain passes from $last_clock to $clock without a lockup latch"
      }
      set last_clock $clock
      set latched 0
      set last $inst
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {$master eq $lockup_master} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} { lappend chain_faults "chain $chain ends open"; break }
  }
  if {$last ne "" && [first_stage $last]} {
    lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr seen $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check scan_chains [expr {[llength $chain_faults] == 0 && $seen == $scan_flops}] \
  [join [concat [list "$scan_chains chains hold $seen of $scan_flops scan flops"] [lrange $chain_faults 0 4]] "; "]
check scan_balance [expr {$longest - $shortest <= 1 && $shortest > 0}] "$shortest to $longest flops a chain"

puts "check floorplan: $failures failed"
exit [expr {$failures > 0}]
