# Faulty floorplan for the floorplan check

source flow/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/placed.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn a staging bank's pins east
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    break
  }
}

# Squeeze the channel beside a walk-state SRAM to 5 um
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round(10 * $dbu)}] $y
  }
}

# Move a cell into the strip east of the staging column
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - round(5 * $dbu)}] [expr {[$die yMax] - round(10 * $dbu)}]
    break
  }
}

# Move an AXI pin to the north edge
set bpin [lindex [[$block findBTerm m_axi_arvalid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set die [$block getDieArea]
set x [expr {[$die xMax] / 2}]
odb::dbBox_create $bpin $layer [expr {$x - 12}] [expr {[$die yMax] - 48}] [expr {$x + 12}] [$die yMax]

# Move the clock pin 20 um east along the south edge, out of its corner
set bpin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
set x [expr {[$die xMin] + round(20 * $dbu)}]
odb::dbBox_create $bpin $layer [expr {$x - 12}] $y0 [expr {$x + 12}] $y1

# Follow buffers and inverter pairs from the port to the first flop, since
# repair can put several on the way.
set scan_in [[$block findBTerm "scan_in\[0\]"] getNet]
set first ""
for {set hop 0} {$hop < 32 && $first eq ""} {incr hop} {
  set buffer ""
  foreach iterm [$scan_in getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} { set first [$iterm getInst] }
    if {$pin eq "A" && [string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$first eq "" && $buffer ne ""} {
    foreach out [$buffer getITerms] {
      if {[$out isOutputSignal]} { set scan_in [$out getNet] }
    }
  }
}
if {$first eq ""} {
  error "check_floorplan_bad: no scan flop found behind scan_in\[0\]"
}
# Cut the first flop off its scan input, so that chain 0 loses every flop
[$first findITerm SI] disconnect

# Swap a third of the RVT cells to SLVT
set db [ord::get_db]
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![regsub {_R$} $name _SL twin]} continue
  if {[incr count] % 3} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL"} { $inst swapMaster $master }
}

file mkdir $build_dir/check_floorplan_bad
write_def $build_dir/check_floorplan_bad/bad.def
