# LEAF BUFFERS NEAR THEIR REGISTERS
# The tree builder can leave a leaf buffer of a gated net far from the registers that it drives. One such
# leaf sat 56 um east of its eight registers and gave them 79 ps of clock slew at TT, against 60 ps. A leaf
# buffer more than leaf_reach_um from the middle of its registers moves there, so the long wire lies ahead of
# it, on the net of a larger buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_reach_um 15.0
set moved 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || ![llength $xs]} {
    continue
  }
  set middle_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set middle_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $middle_x) + abs($y - $middle_y)) / double($dbu)}]
  if {$distance <= $leaf_reach_um} {
    continue
  }
  puts [format "Leaf %s moves %.1f um to the middle of its %d registers" [$inst getName] $distance [llength $xs]]
  $inst setLocation $middle_x $middle_y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Moved $moved leaf buffers"
