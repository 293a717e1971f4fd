global block dbu
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source /opt/signoff/sdc.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival at one corner, in ps, of the spine's core_clk registers and of the four lane taps.
proc arrivals {corner} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set spine {}
  dict for {pin corners} $registers {
    lappend spine [dict get $corners $corner]
  }
  set taps {}
  foreach pin [get_pins u_lane*/core_clk] {
    set vertex [lindex [$pin vertices] 0]
    lappend taps [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]
  }
  set mean_spine [expr {1e12 * [tcl::mathop::+ {*}$spine] / [llength $spine]}]
  set taps [lmap tap $taps {expr {1e12 * $tap}}]
  return [list $mean_spine $taps]
}

# Whether a clock net reaches a clock gate through buffers and inverters. CTS leaves dummy loads with their
# outputs open, so a missing net reaches nothing.
proc reaches_gate {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {[regexp {^(BUF|INV|CKINV)} $master] && [reaches_gate [[[$iterm getInst] findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

# The clock gate above a register's clock pin, or an empty string for a free register.
proc gate_above {pin} {
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return $cell
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# Mean slow-corner arrival, in ps, of the core_clk registers under each clock gate, with the free registers
# under the empty name.
proc group_means {gates} {
  set times [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict lappend times [dict get $gates [get_full_name $pin]] [dict get $corners slow]
  }
  return [dict map {gate values} $times {expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Puts a chain of delay buffers ahead of one clock pin, beside its cell.
proc delay_pin {iterm name count} {
  global block
  set master [[ord::get_db] findMaster $::env(HTREE_DELAY_BUFFER)]
  set net [$iterm getNet]
  for {set i 0} {$i < $count} {incr i} {
    set delay [odb::dbInst_create $block $master ${name}_$i]
    $delay setLocation {*}[[$iterm getInst] getLocation]
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block core_clk_${name}_$i]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    set net $delayed
  }
  $iterm disconnect
  $iterm connect $net
}

# Moves every load of a net for which keep is false onto a new net behind one more delay buffer, placed beside
# the spine's root buffer.
proc add_delay {net name keep} {
  global block
  set master [[ord::get_db] findMaster $::env(HTREE_DELAY_BUFFER)]
  set delay [odb::dbInst_create $block $master $name]
  $delay setLocation {*}[[$block findInst htree_spine] getLocation]
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block core_clk_[string map {htree_ {}} $name]]
  $delayed setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![{*}$keep $iterm]} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
}

proc gate_branch {iterm} {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  return [expr {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && [reaches_gate [[$inst findITerm Y] getNet]]}]
}

proc nothing {iterm} {
  return 0
}

# CLOCK GATE BALANCE
# CTS builds each gated group as a tree of its own and does not balance the groups against each other, which
# spread the spine's registers over 130 ps, more than the core domain's skew limit. Each early gate gets delay
# buffers ahead of its clock pin, one for each 17 ps that it leads the latest group, in up to three rounds.
set gates [dict create]
foreach pin [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]] {
  dict set gates [get_full_name $pin] [gate_above $pin]
}
for {set round 0} {$round < 3} {incr round} {
  set means [group_means $gates]
  set gated [dict remove $means ""]
  set latest [tcl::mathfunc::max {*}[dict values $gated]]
  set earliest [tcl::mathfunc::min {*}[dict values $gated]]
  puts [format "Round %d: %d gated groups from %.1f to %.1f ps, free registers at %.1f ps" \
    $round [dict size $gated] $earliest $latest [dict get $means ""]]
  set moved 0
  dict for {gate mean} $gated {
    set count [expr {int(round(($latest - $mean) / 17.0))}]
    if {$count > 0} {
      set inst [sta::sta_to_db_inst $gate]
      delay_pin [$inst findITerm CLK] htree_gate_delay${round}_[$inst getId] $count
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}

# GATED AND FREE REGISTERS
# The gated groups arrive later than the free registers by the clock gate and its own tree. Delay buffers go in
# ahead of the free branch until the two means agree, so that scan shift between the groups holds without a hold
# buffer on every link.
set spine_net [[[$block findInst htree_spine] findITerm Y] getNet]
set added 0
while {$added < 20} {
  set means [group_means $gates]
  set free_mean [dict get $means ""]
  set gated [dict values [dict remove $means ""]]
  set gated_mean [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]
  puts [format "Free registers at %.1f ps, gated groups at %.1f ps" $free_mean $gated_mean]
  if {$gated_mean - $free_mean < 10.0} {
    break
  }
  add_delay $spine_net htree_free_delay$added gate_branch
  incr added
  estimate_parasitics -placement
}

# SPINE BALANCE
# The spine's registers must see the clock when the lanes' registers do, at the tap arrival plus the lane's
# mean register arrival, which lane_clock.tcl measures on the lane itself. The lane's Liberty gives only the
# earliest and latest sinks, and the earliest is an SRAM clocked ahead of its registers. Delay buffers go in
# between the spine's root buffer and its tree, one at a time, until the slow-corner mean meets that.
set file [open $::env(LANE_CLOCK)]
set lane_latency [dict create]
foreach line [split [string trim [read $file]] \n] {
  dict set lane_latency [lindex $line 0] [lindex $line 1]
}
close $file
# The H-tree and the spine tree's upper levels run on M6 and M7. With the platform's 51 ohm/um clock wire the taps
# read 215 ps at SS against 171 ps routed, and the spine came out 40 ps late, so the balance measures clock wires
# on M7. The platform's values come back before repair.
set_wire_rc -clock -layer M7
estimate_parasitics -placement
set spine_root [$block findInst htree_spine]
set added 0
while {1} {
  lassign [arrivals slow] mean_spine taps
  set target [expr {[tcl::mathop::+ {*}$taps] / 4.0 + [dict get $lane_latency slow]}]
  set short [expr {$target - $mean_spine}]
  puts [format "Spine mean %.1f ps, lane taps %s ps, target %.1f ps" $mean_spine \
    [join [lmap tap $taps {format %.1f $tap}] /] $target]
  if {$short < 10.0 || $added >= 40} {
    break
  }
  add_delay [[$spine_root findITerm Y] getNet] htree_spine_delay$added nothing
  incr added
  estimate_parasitics -placement
}
puts "Spine balance: $added delay buffers, [format %.1f $short] ps short of the lanes' mean register arrival"
puts [format "Tap spread %.1f ps" [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]

# The spine's delay chain is all cell delay and speeds up more at the fast corner than the lane's tree, whose
# wires don't, so the spine is early there. Balancing it at the fast corner instead pushed the slow-corner mean
# to 587 ps, at the insertion limit, so the lanes' inputs carry the hold margin instead and this is reported.
lassign [arrivals fast] mean_fast taps_fast
set target_fast [expr {[tcl::mathop::+ {*}$taps_fast] / 4.0 + [dict get $lane_latency fast]}]
puts [format "Fast corner: spine mean %.1f ps, lanes' mean register arrival %.1f ps" $mean_fast $target_fast]

# MAP LAUNCH
# The map's gate enables and entries are decoded from the lanes' alarm registers, the epoch boundary and the
# map registers, all on the free branch, which is clocked about 200 ps after the gates. The enables missed setup
# by 27 ps at SS. A register that launches a path into the map with less than 100 ps to spare takes its clock from
# the nearest gate's clock net through one buffer instead, where its inputs can give up that advance and 50 ps at
# SS and the paths that it starts can give it up for hold at FF.
set gate_cells [get_cells -filter "ref_name =~ ICG*" *]
set map_ends [get_pins -of_objects $gate_cells -filter "name == ENA"]
foreach pin [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]] {
  if {[dict get $gates [get_full_name $pin]] ne ""} {
    lappend map_ends {*}[get_pins -of_objects [$pin instance] -filter "name == D"]
  }
}
proc nearest_gate {gates x y} {
  set nearest ""
  foreach gate $gates {
    lassign [[sta::sta_to_db_inst $gate] getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $gate]
    }
  }
  return [lindex $nearest 1]
}

# Registers are grouped by their leaf net and by the gate nearest to each. One leaf net can reach registers
# 90 um apart, and a single buffer at their centre gave its far register 96 ps of clock slew at TT.
set candidates [dict create]
foreach cell [get_fanin -to $map_ends -startpoints_only -flat -only_cells] {
  set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {![llength $clock_pin] || [dict get $gates [get_full_name $clock_pin]] ne ""} {
    continue
  }
  set worst [lindex [sta::find_timing_paths -from $cell -to $map_ends -path_delay max -group_path_count 1] 0]
  if {$worst eq "" || 1e12 * [$worst slack] > 100.0} {
    continue
  }
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  set key [list [get_full_name [get_nets -of_objects $clock_pin]] [nearest_gate $gate_cells $x $y]]
  dict lappend candidates $key $clock_pin
}

proc pin_arrival {pin corner} {
  return [expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]}]
}

proc input_slack {cell} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction == input && name != CLK"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Scan paths are left out, since the hold repair after this step mends them with one buffer each.
proc output_hold {cell} {
  set worst 1e6
  foreach end [sta::find_timing_paths -from $cell -path_delay min -group_path_count 20 -endpoint_path_count 1] {
    if {![string match */SI [get_full_name [[$end vertex] pin]]]} {
      set worst [expr {min($worst, 1e12 * [$end slack])}]
    }
  }
  return $worst
}

set delay_master [[ord::get_db] findMaster $::env(HTREE_DELAY_BUFFER)]
set cluster 0
set moved 0
set launch_buffers {}
dict for {key clock_pins} $candidates {
  lassign $key leaf gate
  set x 0.0
  set y 0.0
  foreach clock_pin $clock_pins {
    lassign [[sta::sta_to_db_inst [$clock_pin instance]] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $clock_pins])}]
    set y [expr {$y + $pin_y / double([llength $clock_pins])}]
  }
  lassign [[sta::sta_to_db_inst $gate] getLocation] gate_x gate_y
  set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
  set gate_clock [get_pins -of_objects $gate -filter "name == CLK"]
  set gate_arrival [pin_arrival $gate_clock slow]
  set movers {}
  set mover_pins {}
  foreach clock_pin $clock_pins {
    set advance [expr {[pin_arrival $clock_pin slow] - $gate_arrival}]
    set fast_advance [expr {[pin_arrival $clock_pin fast] - [pin_arrival $gate_clock fast]}]
    set setup [input_slack [$clock_pin instance]]
    set hold [output_hold [$clock_pin instance]]
    if {$setup > $advance + 50.0 && $hold > $fast_advance + 10.0} {
      lappend movers [sta::sta_to_db_pin $clock_pin]
      lappend mover_pins $clock_pin
    } else {
      puts [format "%s stays: %.1f ps setup on its inputs and %.1f ps hold on its outputs, against %.1f ps" \
        [get_full_name [$clock_pin instance]] $setup $hold $advance]
    }
  }
  if {![llength $movers]} {
    continue
  }
  set name htree_map_launch_$cluster
  incr cluster
  set buffer [odb::dbInst_create $block $delay_master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block core_clk_[string map {htree_ {}} $name]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[sta::sta_to_db_pin $gate_clock] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $movers {
    $iterm disconnect
    $iterm connect $net
  }
  incr moved [llength $movers]
  lappend launch_buffers $buffer $mover_pins
  puts [format "%d registers from %s move behind %s, %.1f um from %s, %.1f ps clock: %s" [llength $movers] $leaf \
    $name [expr {$distance / $dbu}] [get_full_name $gate] $gate_arrival \
    [join [lmap iterm $movers {[$iterm getInst] getName}]]]
}
if {!$moved} {
  error "no register that launches into the map could take an earlier clock"
}
estimate_parasitics -placement

# The moved registers count in the core domain's skew of at most 100 ps, and taken straight from the gates they
# came out 125 ps ahead of the latest register once routed. Delay buffers go in ahead of each cluster's buffer
# until its earliest register is no more than 80 ps ahead of the spine's latest.
set latest 0.0
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set latest [expr {max($latest, 1e12 * [dict get $corners slow])}]
}
foreach {buffer pins} $launch_buffers {
  set earliest [tcl::mathfunc::min {*}[lmap pin $pins {pin_arrival $pin slow}]]
  set count [expr {int(ceil(($latest - 80.0 - $earliest) / 17.5))}]
  if {$count > 0} {
    delay_pin [$buffer findITerm A] [$buffer getName]_delay $count
  }
  puts [format "%s: earliest register at %.1f ps against the latest at %.1f ps, %d delay buffers" [$buffer getName] \
    $earliest $latest [expr {max(0, $count)}]]
}
estimate_parasitics -placement

# FABRIC CLOCK BALANCE
# In shift one scan clock drives both clock ports, so the hclk registers must see it when the core registers do,
# or every crossing of the register bridge misses hold by the difference. Delay buffers go in ahead of the hclk
# tree's root: one first, to measure what each adds at SS, then as many as the difference needs.
proc mean_arrival {clock corner} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend values [dict get $corners $corner]
  }
  return [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc delay_loads {net name count} {
  global block
  set master [[ord::get_db] findMaster $::env(HTREE_DELAY_BUFFER)]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set location [[[lindex $loads 0] getInst] getLocation]
  set source $net
  for {set i 0} {$i < $count} {incr i} {
    set delay [odb::dbInst_create $block $master ${name}_$i]
    $delay setLocation {*}$location
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block [string map {htree_ {}} ${name}_$i]]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $source
    [$delay findITerm Y] connect $delayed
    set source $delayed
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
}

# The platform estimates every clock wire at 51 ohm/um, four times M7's, which put the core tree's 125 um trunk
# about 50 ps later than global routing does and left the hclk tree 76 ps late at SS. Both trees are measured
# with clock wires on M7 here, and the platform's values come back afterwards.
set_wire_rc -clock -layer M7
estimate_parasitics -placement

# The chain goes on the port's net, so that the tree's own root buffer still drives the tree. The first buffer
# also takes over the wire to that root, so the step is measured on the second.
set hclk_root [[$block findBTerm hclk] getNet]
set core_mean [mean_arrival core_clk slow]
set hclk_mean [mean_arrival hclk slow]
puts [format "Fabric clock at %.1f ps, core clock at %.1f ps" $hclk_mean $core_mean]
delay_loads $hclk_root htree_hclk_delay0 1
estimate_parasitics -placement
set before [mean_arrival hclk slow]
delay_loads $hclk_root htree_hclk_delay1 1
estimate_parasitics -placement
set hclk_mean [mean_arrival hclk slow]
set step [expr {$hclk_mean - $before}]
set added 2
set count [expr {int(round(($core_mean - $hclk_mean) / $step))}]
if {$count > 0} {
  delay_loads $hclk_root htree_hclk_delay2 $count
  incr added $count
  estimate_parasitics -placement
  set hclk_mean [mean_arrival hclk slow]
}
for {set round 3} {$round < 6 && abs($core_mean - $hclk_mean) > $step / 2} {incr round} {
  if {$hclk_mean > $core_mean} {
    break
  }
  delay_loads $hclk_root htree_hclk_delay$round 1
  incr added
  estimate_parasitics -placement
  set hclk_mean [mean_arrival hclk slow]
}
puts [format "Fabric clock balance: %d delay buffers of %.1f ps, fabric clock at %.1f ps against %.1f ps" \
  $added $step $hclk_mean $core_mean]
puts [format "Fast corner: fabric clock at %.1f ps, core clock at %.1f ps" [mean_arrival hclk fast] \
  [mean_arrival core_clk fast]]
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# PORT BUDGETS
# The budgets count from the mean register arrival, which exists only now that the tree is built.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# BOUNDARY PATHS BEFORE REPAIR
set lane_inputs [get_pins -of_objects [get_cells -filter "ref_name == arf_lane" *] -filter "direction == input"]
report_checks -scenes slow -path_delay max -to [get_pins u_lane*/rx_tvalid] -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/cts_rx_setup.rpt
report_checks -scenes fast -path_delay min -to $lane_inputs -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/cts_lane_hold.rpt

# REPAIR
# A scan port's net ends on its dont_touch port buffer, and hold repair stops on such a net (RSZ-3009), so the
# port nets are left alone too. Their hold delay goes after the buffer.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^scan_(in|out)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew
