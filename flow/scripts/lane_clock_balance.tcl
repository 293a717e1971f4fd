# GATED GROUPS
# The tree builder takes every clock gate as one macro sink and balances the gated subtrees only
# coarsely. That left 65 ps between the groups of registers while each group stayed within a few ps,
# so each group's root is delayed by a chain of buffers until the middle of its spread lines up with
# the latest group's.
set block [ord::get_db_block]
set balance_cell BUFx2_ASAP7_75t_L

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Returns the clock gate above a register, or the chain of tree buffers up to the port.
proc balance_trace {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver [balance_driver $net]
    if {$driver eq ""} {
      return [list tree $chain]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list [$inst getName] $chain]
    }
    lappend chain [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
}

proc balance_arrival {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

# Clock gates cascade nowhere in the lane, so a register belongs to at most one gate.
proc balance_groups {} {
  set groups [dict create]
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
      continue
    }
    lassign [balance_trace [$inst findITerm CLK]] group chain
    dict lappend groups $group [balance_arrival [$inst getName]/CLK]
    if {$group eq "tree"} {
      lappend chains $chain
    }
  }
  return [list $groups $chains]
}

# The root of the ungated registers is the deepest tree buffer above all of them that feeds no clock gate.
proc balance_tree_root {chains} {
  set common [lindex $chains 0]
  foreach chain [lrange $chains 1 end] {
    set common [lmap name $common { expr {$name in $chain ? $name : [continue]} }]
  }
  foreach name $common {
    set feeds_gate 0
    set pending [list [[[ord::get_db_block] findInst $name] findITerm Y]]
    while {[llength $pending]} {
      set output [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set master [[[$load getInst] getMaster] getName]
        if {[string match ICG* $master]} {
          set feeds_gate 1
        } elseif {[string match BUF* $master]} {
          lappend pending [[$load getInst] findITerm Y]
        }
      }
    }
    if {!$feeds_gate} {
      return $name
    }
  }
  return ""
}

proc balance_insert {inst_name count cell} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set pin [sta::find_pin $inst_name/$input]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name clock_balance -net_name clock_balance_net -location $location
  }
}

proc balance_middle {times} {
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc balance_report {label groups} {
  set lows {}
  set highs {}
  dict for {group times} $groups {
    lappend lows [tcl::mathfunc::min {*}$times]
    lappend highs [tcl::mathfunc::max {*}$times]
  }
  set low [tcl::mathfunc::min {*}$lows]
  set high [tcl::mathfunc::max {*}$highs]
  puts [format "Clock balance %s: %d groups, registers from %.1f to %.1f ps, %.1f ps apart" \
    $label [dict size $groups] $low $high [expr {$high - $low}]]
  return [tcl::mathfunc::max {*}[lmap times [dict values $groups] { balance_middle $times }]]
}

estimate_parasitics -placement
lassign [balance_groups] groups chains
set latest [balance_report before $groups]
set tree_root [balance_tree_root $chains]
if {$tree_root eq ""} {
  puts "Warning: the ungated registers share every tree buffer with a clock gate and stay unbalanced"
}

# ROOTS AND THEIR DELAY
set roots {}
dict for {group times} $groups {
  set root [expr {$group eq "tree" ? $tree_root : $group}]
  if {$root eq ""} {
    continue
  }
  set short [expr {$latest - [balance_middle $times]}]
  lappend roots [list $root $short]
}
set roots [lsort -real -decreasing -index 1 $roots]

# The first root measures the delay of one buffer, and the rest use it.
lassign [lindex $roots 0] root short
set before [dict get $groups [expr {$root eq $tree_root ? "tree" : $root}]]
balance_insert $root 1 $balance_cell
estimate_parasitics -placement
lassign [balance_groups] groups chains
set after [dict get $groups [expr {$root eq $tree_root ? "tree" : $root}]]
set balance_cell_ps [expr {[balance_middle $after] - [balance_middle $before]}]
puts [format "Clock balance: one %s adds %.1f ps" $balance_cell $balance_cell_ps]
lset roots 0 1 [expr {$short - $balance_cell_ps}]

# Rounding stays short of the target, since a buffer too many can't be taken back.
set inserted 1
foreach entry $roots {
  lassign $entry root short
  set count [expr {int(floor($short / $balance_cell_ps + 0.3))}]
  if {$count > 0} {
    balance_insert $root $count $balance_cell
    incr inserted $count
  }
}
estimate_parasitics -placement
lassign [balance_groups] groups chains
balance_report after $groups
puts "Clock balance: $inserted $balance_cell in front of [llength $roots] group roots"
