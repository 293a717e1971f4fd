# The flow sources this file inside a procedure, so the procedures below share these through the global scope.
global block dbu buffer site_width
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set buffer [[ord::get_db] findMaster $::env(HTREE_BUFFER)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Puts a clock buffer with its centre at x y (um), on the row under that point, and fixes it there.
proc place_clock_buffer {name x y input} {
  global block dbu buffer site_width
  set inst [odb::dbInst_create $block $buffer $name]
  set placed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax] && $x * $dbu > [$box xMin] && $x * $dbu < [$box xMax]} {
      set left [expr {round(($x * $dbu - [$buffer getWidth] / 2.0 - [$box xMin]) / $site_width) * $site_width + [$box xMin]}]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "no row under $name at $x $y"
  }
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block core_clk_[string map {htree_ {}} $name]]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# LANE TAPS
# Each lane takes core_clk at the middle of its spine-side edge. The taps and the lane edges give the
# geometry of the whole tree.
set die [$block getDieArea]
set taps [dict create]
set west_edge [$die xMin]
set east_edge [$die xMax]
set south_top [$die yMin]
set south_bottom [$die yMax]
set north_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "arf_lane"} {
    continue
  }
  set pin [$inst findITerm core_clk]
  set pin_box [$pin getBBox]
  set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  dict set taps [$inst getName] [list $pin $y]

  set box [$inst getBBox]
  if {[$box xMax] < [$die xMax] / 2} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  if {[$box yMax] < [$die yMax] / 2} {
    set south_top [expr {max($south_top, [$box yMax])}]
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
if {[dict size $taps] != 4} {
  error "expected four lane clock taps, found [dict size $taps]"
}

# ROOT
# The root lies on the spine's centre line, halfway between the south lanes' top edge and the north lanes'
# bottom edge, so that the four paths to the taps are mirror images. Leaves sit just outside the lane halo.
set root_x [um [expr {($west_edge + $east_edge) / 2.0}]]
set root_y [um [expr {($south_top + $north_bottom) / 2.0}]]
set arm [expr {$root_x - [um $west_edge] - $::env(LANE_HALO) - [um [$buffer getWidth]]}]
puts [format "H-tree root at %.3f %.3f um, arms of %.3f um" $root_x $root_y $arm]

# SOURCE NET
# The lanes' clock pins share the port's net, or the port buffer's output where the flow added one.
set source [[lindex [dict values $taps] 0 0] getNet]
foreach tap [dict values $taps] {
  if {[[lindex $tap 0] getNet] ne $source} {
    error "the lane clock pins are not on one net"
  }
}

# TRUNK AND ROOT
# One buffer at the foot of the spine, halfway up the south strip, drives the M7 trunk to the root.
set foot_y [um [expr {([$die yMin] + $south_bottom) / 2.0}]]
set trunk_net [place_clock_buffer htree_trunk $root_x $foot_y $source]
set root_net [place_clock_buffer htree_root $root_x $root_y $trunk_net]

# BRANCHES AND LEAVES
set branch_nets [dict create]
dict for {lane tap} $taps {
  lassign $tap pin y
  set row [expr {$y > $root_y ? "north" : "south"}]
  if {![dict exists $branch_nets $row]} {
    dict set branch_nets $row [place_clock_buffer htree_$row $root_x $y $root_net]
  }
  set pin_box [$pin getBBox]
  set side [expr {[$pin_box xMin] < $root_x * $dbu ? -1 : 1}]
  set leaf_net [place_clock_buffer htree_$lane [expr {$root_x + $side * $arm}] $y [dict get $branch_nets $row]]
  $pin disconnect
  $pin connect $leaf_net
}

# SPINE ROOT
# The spine's own registers and clock gates hang off the root through a buffer beside the H-tree's root.
set spine_net [place_clock_buffer htree_spine $root_x [expr {$root_y + 0.27}] $trunk_net]
foreach iterm [$source getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "htree_trunk" || ![$iterm isInputSignal]} {
    continue
  }
  $iterm disconnect
  $iterm connect $spine_net
}

# TREE NETS FOR CTS
# CTS builds only the nets listed here and leaves the H-tree as placed. Every gated clock needs its own entry,
# or its registers hang unbuffered off the gate.
global_connect
set_dont_touch [get_cells htree_*]
set_dont_touch [get_nets {core_clk_trunk core_clk_root core_clk_north core_clk_south core_clk_u_lane*}]

set hclk_net [[$block findBTerm hclk] getNet]
foreach iterm [$hclk_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set hclk_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
set clock_nets [list [$spine_net getName] [$hclk_net getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "] -sink_clustering_enable -repair_clock_nets]
puts "CTS builds [llength $clock_nets] nets below the H-tree and on hclk"
