# The global router does not hold the clock layer range on the H-tree: after pin access and its congestion passes
# it left the trunk on M5 for 110 um and pieces of the root and south nets on M3 to M5, and the detailed router
# follows the guides. The guides of every H-tree net between the clock port and the leaf buffers are written
# here instead: a via stack in each pin's gcell, M7 along the columns and M6 along the rows. The leaf nets keep
# the router's guides, since the lane pins can only be reached on their own layer from outside the lane.
# The flow sources this file inside a procedure, so the procedures below share these through the global scope.
global block tech grid_x grid_y die
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
set spread 1  ;# gcells each side of a wire, room to step around the grid's via stacks

proc gcell_index {lines value} {
  set index 0
  foreach line $lines {
    if {$line > $value} {
      break
    }
    incr index
  }
  return [expr {max(0, $index - 1)}]
}

proc gcell_rect {first_column first_row last_column last_row} {
  global grid_x grid_y die
  set first_column [expr {max(0, $first_column)}]
  set first_row [expr {max(0, $first_row)}]
  set last_column [expr {min([llength $grid_x] - 1, $last_column)}]
  set last_row [expr {min([llength $grid_y] - 1, $last_row)}]
  set x_high [expr {$last_column + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$last_column + 1}]] : [$die xMax]}]
  set y_high [expr {$last_row + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$last_row + 1}]] : [$die yMax]}]
  set rect [odb::Rect]
  $rect init [lindex $grid_x $first_column] [lindex $grid_y $first_row] $x_high $y_high
  return $rect
}

proc add_guide {net level via_level rect {at_pin 0}} {
  global tech
  set guide [odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer $via_level] $rect 0]
  $guide setIsConnectedToTerm $at_pin
}

# Pins of a net as {column row level}, the driver first.
proc net_pins {net} {
  global grid_x grid_y
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set level 99
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
          set level [expr {min($level, [$layer getRoutingLevel])}]
        }
      }
    }
    set pin [list [gcell_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [gcell_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]] $level]
    if {[$iterm isOutputSignal]} {
      set pins [linsert $pins 0 $pin]
    } else {
      lappend pins $pin
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set level [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
    set pin [list [gcell_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [gcell_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]] $level]
    set pins [linsert $pins 0 $pin]
  }
  return $pins
}

# TREE NETS
# From each lane's clock pin back to the port, leaving out the leaf nets.
set tree_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "arf_lane"} {
    continue
  }
  set net [[$inst findITerm core_clk] getNet]
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "[$net getName] has no buffer behind it on the way to the clock port"
    }
    set net [[$driver findITerm A] getNet]
    if {$net ni $tree_nets} {
      lappend tree_nets $net
    }
  }
}
if {[llength $tree_nets] < 2} {
  error "found [llength $tree_nets] H-tree nets above the leaf buffers"
}

# GUIDES
# A net whose pins span more rows than columns runs on M7 in the driver's column, and any other net on M6 in the
# driver's row. Each pin climbs to M6 in its own gcell and, off the main wire, joins it along the other layer.
foreach net $tree_nets {
  set pins [net_pins $net]
  set columns [lmap pin $pins {lindex $pin 0}]
  set rows [lmap pin $pins {lindex $pin 1}]
  set column_span [expr {[tcl::mathfunc::max {*}$columns] - [tcl::mathfunc::min {*}$columns]}]
  set row_span [expr {[tcl::mathfunc::max {*}$rows] - [tcl::mathfunc::min {*}$rows]}]
  lassign [lindex $pins 0] main_column main_row
  set upright [expr {$row_span > $column_span}]

  $net clearGuides
  if {$upright} {
    add_guide $net 7 7 [gcell_rect [expr {$main_column - $spread}] [tcl::mathfunc::min {*}$rows] \
      [expr {$main_column + $spread}] [tcl::mathfunc::max {*}$rows]]
  } else {
    add_guide $net 6 7 [gcell_rect [tcl::mathfunc::min {*}$columns] [expr {$main_row - $spread}] \
      [tcl::mathfunc::max {*}$columns] [expr {$main_row + $spread}]]
  }
  foreach pin $pins {
    lassign $pin column row level
    for {set step $level} {$step < 6} {incr step} {
      add_guide $net $step [expr {$step + 1}] [gcell_rect $column $row $column $row] [expr {$step == $level}]
    }
    if {$level >= 6} {
      add_guide $net $level $level [gcell_rect $column $row $column $row] 1
    }
    add_guide $net 6 7 [gcell_rect $column $row $column $row]
    if {$upright && $column != $main_column} {
      add_guide $net 6 7 [gcell_rect [expr {min($column, $main_column)}] $row [expr {max($column, $main_column)}] $row]
    } elseif {!$upright && $row != $main_row} {
      add_guide $net 7 7 [gcell_rect $column [expr {min($row, $main_row)}] $column [expr {max($row, $main_row)}]]
      add_guide $net 6 7 [gcell_rect $column $main_row $column $main_row]
    }
  }
  set count [dict create]
  foreach guide [$net getGuides] {
    dict incr count [[$guide getLayer] getName]
  }
  puts [format "H-tree guides for %s on %s: %s" [$net getName] [expr {$upright ? "M7" : "M6"}] \
    [join [lmap {layer number} [lsort -stride 2 $count] {format "%s %d" $layer $number}] {, }]]
}
write_guides $::env(RESULTS_DIR)/route.guide
