source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# At the top, each corner's lane view serves the side of the analysis that binds there (the max view at slow,
# the min view at fast). The other side of each corner reads the lane's other view, as sign-off's SS_rcmin and
# FF_rcmax corners do, so that the repairs here see every check on a pessimistic view.
foreach {variable corner side} {LANE_SLOW_MIN_LIB slow -min LANE_FAST_MAX_LIB fast -max} {
  if {[info exists ::env($variable)] && $corner in $::env(CORNERS)} {
    read_liberty -corner $corner $side $::env($variable)
  }
}

# FINISHED BLOCK
# The flow's own extraction serves both corners.
set source $::env(ECO_SOURCE)
read_db $source/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold_buffer {inst} {
  return [expr {[string match hold* [lindex [split [$inst getName] /] end]]
    && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

proc report_block {stage} {
  global block dbu
  set hold_count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [lindex [split [$inst getName] /] end]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "%s: %d hold buffers, %.1f of %.1f um2 (%.2f%%)" $stage $hold_count $hold_area $cell_area \
    [expr {100.0 * $hold_area / $cell_area}]]
  foreach corner $::env(CORNERS) {
    puts [format "%s: %s setup %.1f ps (tns %.1f), hold %.1f ps" $stage $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
  }
}

# Earliest arrival and worst slack of each corner at a pin, in seconds.
proc pin_times {pin side} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set corner [lindex [$path tag] 1]
      set arrival [$path arrival]
      set slack [$path slack]
      if {[dict exists $times $corner]} {
        lassign [dict get $times $corner] earliest worst
        set arrival [expr {min($arrival, $earliest)}]
        set slack [expr {min($slack, $worst)}]
      }
      dict set times $corner [list $arrival $slack]
    }
    $paths finish
  }
  return $times
}

# Names are looked up exactly, since the hierarchical names hold escaped brackets. A pin that timing can't
# find stops the stage, or its buffer would be judged on no paths at all.
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "timing has no pin $name"
  }
  return $pin
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Hold buffers downstream of a buffer, through logic up to the next register or macro.
proc buffers_after {inst} {
  set found {}
  set queue [list $inst]
  set seen [dict create $inst 1]
  while {[llength $queue] && [dict size $seen] < 400} {
    set queue [lassign $queue current]
    foreach out [$current getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach load [[$out getNet] getITerms] {
        set next [$load getInst]
        if {![$load isInputSignal] || [dict exists $seen $next]} {
          continue
        }
        dict set seen $next 1
        if {[[$next getMaster] isSequential] || [[$next getMaster] isBlock]} {
          continue
        }
        if {[is_hold_buffer $next]} {
          lappend found [$next getName]
        }
        lappend queue $next
      }
    }
  }
  return $found
}

# Nets on a scan port, on the clock or kept by dont_touch are left alone, with their buffers.
proc is_fixed_net {net} {
  if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_* [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

report_block before

# Guides of a net, to hand on to the nets that replace it.
proc net_guides {net} {
  return [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isConnectedToTerm]
  }]
}

proc set_guides {net guides} {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide [lsort -unique $guides] {
    lassign $guide layer via_layer x0 y0 x1 y1 at_term
    set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $created setIsConnectedToTerm $at_term
  }
}

# Global routing can't start again from this database (GRT-0703), so each changed net gets guides by hand
# and the detailed router routes it inside them. Fill comes out so that delay cells can be placed.
remove_fillers
set touched {}

# HOLD BUFFER REMOVAL
# A buffer goes when every hold path through it keeps the margin at both corners without its delay. The delay
# counts from its input to the latest load of its output, so the wire that goes with it is counted too.
# Merged nets carry no parasitics until they are routed again, which reads hold early and setup late.
# ECO_REMOVE_HOLD_BUFFERS = 0 skips the step.
set margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
set removed 0
set removal_rounds [expr {$::env(ECO_REMOVE_HOLD_BUFFERS) ? 20 : 0}]
for {set round 1} {$round <= $removal_rounds} {incr round} {
  sta::find_requireds
  set choice [dict create]
  foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set input_net [$input getNet]
    set output_net [$output getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [is_fixed_net $input_net] || [is_fixed_net $output_net]} {
      continue
    }
    set start [pin_times [sta_pin $input] min]
    set headroom 1.0
    foreach load [$output_net getITerms] {
      dict for {corner times} [pin_times [sta_pin $load] min] {
        lassign $times arrival slack
        if {[dict exists $start $corner]} {
          set arrival [expr {$arrival - [lindex [dict get $start $corner] 0]}]
        }
        set headroom [expr {min($headroom, $slack - $arrival)}]
      }
    }
    if {$headroom < $margin} {
      continue
    }

    # One buffer a chain, the one on the worst setup path.
    set setup 1.0
    dict for {corner times} [pin_times [sta_pin $output] max] {
      set setup [expr {min($setup, [lindex $times 1])}]
    }
    set chain $input_net
    set driver [driver_of $chain]
    while {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} {
      set chain [[[$driver getInst] findITerm A] getNet]
      set driver [driver_of $chain]
    }
    set chain [$chain getName]
    if {![dict exists $choice $chain] || $setup < [lindex [dict get $choice $chain] 0]} {
      dict set choice $chain [list $setup $inst]
    }
  }

  # Two buffers in series on one path are never taken in the same round.
  set picked {}
  set after [dict create]
  foreach candidate [lsort -real -index 0 [dict values $choice]] {
    set inst [lindex $candidate 1]
    if {[dict exists $after [$inst getName]]} {
      continue
    }
    set downstream [buffers_after $inst]
    set clash 0
    foreach name $downstream {
      if {$name in $picked} {
        set clash 1
      }
    }
    if {$clash} {
      continue
    }
    foreach name $downstream {
      dict set after $name 1
    }
    lappend picked [$inst getName]
  }
  if {![llength $picked]} {
    break
  }

  set merges {}
  foreach name $picked {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    lappend merges [list [$input_net getName] [$output_net getName] \
      [concat [net_guides $input_net] [net_guides $output_net]]]
  }
  # remove_buffers takes patterns, and one that matches nothing strips every buffer, the tree's too. The
  # buffers go by exact instance instead, and the list is never empty here.
  set cells [lmap name $picked {
    set cell [sta::find_instance $name]
    if {$cell eq "NULL"} {
      error "timing has no instance $name"
    }
    set cell
  }]
  rsz::remove_buffers_cmd $cells
  set left [llength [lmap name $picked { expr {[$block findInst $name] eq "NULL" ? [continue] : $name} }]]
  incr removed [expr {[llength $picked] - $left}]
  puts "round $round: [expr {[llength $picked] - $left}] of [llength $picked] buffers removed"

  # The surviving net takes both nets' guides, which meet at the buffer.
  foreach merge $merges {
    lassign $merge input_name output_name guides
    set net [$block findNet $input_name]
    if {$net eq "NULL"} {
      set net [$block findNet $output_name]
    }
    lappend touched [$net getName]
    set_guides $net $guides
  }
}
puts "hold buffers removed: $removed"
report_block after

# SETUP BY THRESHOLD VOLTAGE
# A cell on a path with less than ECO_SETUP_MARGIN of setup slack takes the next faster flavour of the same
# size (RVT to LVT, LVT to SLVT).
# The flavours share footprint and pins, so no wire changes. Clock cells, flip-flops, hold buffers and
# macros keep theirs. Paths from scan_en are left out: the flow's SDC leaves it free for hold repair, while
# functional timing holds it at 0 and shift runs at 10 ns.
proc faster_master {name} {
  foreach {slower faster} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slower $name]} {
      set master [[ord::get_db] findMaster [string range $name 0 end-[string length $slower]]$faster]
      return $master
    }
  }
  return NULL
}

set swapped_total 0
for {set round 1} {$round <= 8} {incr round} {
  set paths {}
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 400 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path startpoint]] ne "scan_en"} {
      lappend paths $path
    }
  }
  if {![llength $paths]} {
    break
  }
  set swapped 0
  set seen [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match hold* [$inst getName]]} {
        continue
      }
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      set faster [faster_master [$master getName]]
      if {$clock_cell || $faster eq "NULL"} {
        continue
      }
      $inst swapMaster $faster
      incr swapped
    }
  }
  incr swapped_total $swapped
  sta::find_requireds
  puts [format "threshold round %d: %d failing endpoints, %d cells swapped, setup %.1f ps" $round [llength $paths] \
    $swapped [sta::worst_slack -max]]
  if {!$swapped} {
    break
  }
}
puts "cells swapped to a faster flavour: $swapped_total"
report_block swapped

# SLEW
# A driver over the slew limit takes the faster flavour of its size, and then the next larger size of the same
# cell. A larger cell is legalised with the new ones below and its nets are routed again.
proc slew_drivers {} {
  global block
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin is_top_level_port]} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    }
    if {$pin ne ""} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL" && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend drivers $inst
      }
    }
  }
  return [lsort -unique $drivers]
}

proc larger_master {name} {
  if {![regexp {^(.+x)([0-9]+)(f?_ASAP7_75t_[A-Z]+)$} $name -> stem size tail]} {
    return NULL
  }
  for {set larger [expr {$size + 1}]} {$larger <= 24} {incr larger} {
    set master [[ord::get_db] findMaster $stem$larger$tail]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return NULL
}

# Sign-off read one top pin at 321 ps against the kit's default limit of 320 ps, where this step had left no
# driver over the limit by the flow's extraction and before the changed nets were routed again. Drivers are
# therefore repaired to ECO_SLEW_MARGIN percent under the limit, which is set back afterwards, so the SDC
# that the stage writes keeps it.
set kit_slew_limit 320.0
set_max_transition [expr {$kit_slew_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
set resized {}
for {set round 1} {$round <= 4} {incr round} {
  set drivers [slew_drivers]
  set changed 0
  foreach inst $drivers {
    set name [[$inst getMaster] getName]
    set master [faster_master $name]
    if {$master eq "NULL"} {
      set master [larger_master $name]
      if {$master ne "NULL"} {
        lappend resized $inst
      }
    }
    if {$master ne "NULL"} {
      puts "slew: [$inst getName] $name to [$master getName]"
      $inst swapMaster $master
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}

# A driver still over after the resizing rounds has a long wire to some of its loads. On the make_signoff_2
# lane one INVx13 drove 52 loads, most of them 55 to 68 um away, and sign-off read 331 ps at FF at the far
# end with the driver's own slew at 21 ps. The loads over the target take a buffer of their own at their
# centre, which is legalised and routed with the other new cells.
set split_buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0]
set split 0
foreach inst [slew_drivers] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [is_fixed_net $net]} {
      continue
    }
    set sta_net [get_nets -of_objects [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]
    set target [expr {$kit_slew_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
    set far {}
    set x_sum 0
    set y_sum 0
    foreach load [get_pins -of_objects $sta_net -filter "direction == input"] {
      if {[get_property $load slew_max] <= $target || [[[[sta::sta_to_db_pin $load] getInst] getMaster] isBlock]} {
        continue
      }
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      lappend far $load
      incr x_sum $x
      incr y_sum $y
    }
    if {![llength $far]} {
      continue
    }
    set x [expr {double($x_sum) / [llength $far] / $dbu}]
    set y [expr {double($y_sum) / [llength $far] / $dbu}]
    puts [format "slew: %s drives %d loads over %.0f ps, buffer at (%.1f, %.1f)" [$inst getName] [llength $far] \
      $target $x $y]
    insert_buffer -buffer_cell $split_buffer -net $sta_net -load_pins $far \
      -buffer_name slew_split -net_name slew_split_net -location [list $x $y]
    incr split
  }
}
foreach inst [$block getInsts] {
  if {[string match slew_split* [lindex [split [$inst getName] /] end]] && $inst ni $resized} {
    lappend resized $inst
  }
}
puts "slew drivers split: $split"
if {$split} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source/6_final.spef
  }
}
puts "drivers over the slew limit less its margin: [llength [slew_drivers]]"
set_max_transition $kit_slew_limit [current_design]

# CLOCK SINKS
# The tree builder can leave a register on a trunk net beside the leaf buffers that it feeds. On the release
# 1.2 lane one such register sat 30 um from its BUFx12f driver and read 77 ps of clock slew at TT in sign-off,
# against 60 ps. Registers over ECO_CLOCK_SLEW less ECO_SLEW_MARGIN at either corner take a buffer at their
# centre, which drives them as a leaf buffer would. An empty ECO_CLOCK_SLEW skips the step.
proc slow_clock_pins {target} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin slew_max] > $target} {
      lappend pins $pin
    }
  }
  return $pins
}

set clock_added 0
if {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) ne ""} {
  set clock_target [expr {$::env(ECO_CLOCK_SLEW) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  set clock_buffer [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
  set slow_pins [dict create]
  set slow_nets [dict create]
  foreach pin [slow_clock_pins $clock_target] {
    set net [get_nets -of_objects $pin]
    dict lappend slow_pins [get_full_name $net] $pin
    dict set slow_nets [get_full_name $net] $net
  }
  dict for {net_name pins} $slow_pins {
    set x_sum 0
    set y_sum 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      incr x_sum $x
      incr y_sum $y
      puts [format "clock sink: %s at %.1f ps on %s" [get_full_name $pin] [get_property $pin slew_max] $net_name]
    }
    set x [expr {double($x_sum) / [llength $pins] / $dbu}]
    set y [expr {double($y_sum) / [llength $pins] / $dbu}]
    insert_buffer -buffer_cell $clock_buffer -net [dict get $slow_nets $net_name] -load_pins $pins \
      -buffer_name clock_sink -net_name clock_sink_net -location [list $x $y]
    incr clock_added
  }
  foreach inst [$block getInsts] {
    if {[string match clock_sink* [lindex [split [$inst getName] /] end]]} {
      lappend resized $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
          [$iterm getNet] setSigType CLOCK
        }
      }
    }
  }
  if {$clock_added} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $source/6_final.spef
    }
  }
  puts [format "clock sink buffers: %d, register clock pins still over %.0f ps: %d" $clock_added $clock_target \
    [llength [slow_clock_pins $clock_target]]]
}

# HOLD REPAIR
# Each path still short of hold gets a delay cell in front of the last pin on it whose setup slack takes the
# cell's delay at SS and the margin, so the delay reaches no endpoint that has no room for it, and short paths
# that meet late share one cell. The resizer's own hold repair put HB4 cells on stream input stems, ahead of
# the input buffer's fanout to both beat registers, and failed setup through the other branch. Only the new
# cells are legalised, so the routed cells stay where they are.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# New nets get placement estimates and the rest keep the extraction.
proc refresh_parasitics {} {
  global source
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source/6_final.spef
  }
}

proc sta_slack {pin side} {
  set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  if {$slack eq "INF" || $slack eq ""} {
    return 1.0
  }
  return [expr {$slack * 1e-12}]
}

# Delay cells from the shortest, with their delay in ps at FF (the least of rise and fall) and at SS (the
# greatest), read off the Liberty tables at 10 ps of input slew and 0.72 fF of load.
set delay_cells {HB1xp67_ASAP7_75t_R 14 31 HB2xp67_ASAP7_75t_R 21 51 HB3xp67_ASAP7_75t_R 29 74 HB4xp67_ASAP7_75t_R 37 100}
proc delay_cell_for {shortfall} {
  global delay_cells
  foreach {cell fast slow} $delay_cells {
    if {$shortfall <= $fast} {
      return [list $cell $slow]
    }
  }
  return [list $cell $slow]
}
proc shorter_cell {name} {
  global delay_cells
  set index [lsearch -exact $delay_cells $name]
  return [expr {$index > 0 ? [lindex $delay_cells [expr {$index - 3}]] : ""}]
}

# SETUP BY SHORTER DELAY CELLS
# A hold buffer on a path still short of setup takes the next shorter delay cell, and keeps it only while the
# worst hold slack through it stays above HOLD_SLACK_MARGIN at both corners, as for removal. The flow's hold repair on placement
# estimates put two HB4 cells on some stream inputs, and the lane's routed clock then left them 75 ps of hold
# to spare at FF and 11 ps short of setup at SS. The cell moves to the legaliser and its nets are routed again,
# as for a resized slew driver. ECO_SHORTEN_FOR_SETUP = 0 skips the step.
set shortened 0
set shorten_rounds [expr {[info exists ::env(ECO_SHORTEN_FOR_SETUP)] && $::env(ECO_SHORTEN_FOR_SETUP) ? 4 : 0}]
for {set round 1} {$round <= $shorten_rounds} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 400 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path startpoint]] eq "scan_en"} {
      continue
    }
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || ![is_hold_buffer $inst] || [$inst isDoNotTouch] || $inst in $candidates} {
        continue
      }
      if {[shorter_cell [[$inst getMaster] getName]] ne ""} {
        lappend candidates $inst
      }
    }
  }
  set changed 0
  foreach inst $candidates {
    set longer [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster [shorter_cell $longer]]
    set hold [sta_slack [sta::find_pin [$inst getName]/Y] min]
    if {$hold < $margin} {
      $inst swapMaster [[ord::get_db] findMaster $longer]
      continue
    }
    if {$inst ni $resized} {
      lappend resized $inst
    }
    incr changed
  }
  incr shortened $changed
  # After a swap the worst slack cache can read an endpoint on a changed net before its required time is
  # updated: the lane's ECO printed -929.0 ps, the arrival at one window register's D pin, for a path with
  # 159.9 ps to spare. The hold figures that choose the cells were not affected.
  sta::find_requireds
  puts [format "shorter delay round %d: %d hold buffers on failing paths, %d shortened, setup %.1f ps" $round \
    [llength $candidates] $changed [sta::worst_slack -max]]
  if {!$changed} {
    break
  }
}
puts "hold buffers shortened for setup: $shortened"

set hold_margin [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]
set setup_margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
set blocked [dict create]
set inserted {}
set unfixed {}
# ECO_HOLD_REPAIR = 0 skips the step.
set hold_rounds [expr {$::env(ECO_HOLD_REPAIR) ? 8 : 0}]
for {set round 1} {$round <= $hold_rounds} {incr round} {
  refresh_parasitics

  # A cell that leaves its pin short of setup takes the next shorter delay, and the shortest comes out.
  set undone 0
  foreach name $inserted {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [sta::find_pin $name/Y]
    if {[sta_slack $output max] >= $setup_margin} {
      continue
    }
    set shorter [shorter_cell [[$inst getMaster] getName]]
    if {$shorter ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $shorter]
    } else {
      set load [lindex [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] 0]
      dict set blocked [get_full_name $load] 1
      rsz::remove_buffers_cmd [list [sta::find_instance $name]]
    }
    incr undone
  }
  if {$undone} {
    refresh_parasitics
  }

  # Path ends don't outlive a netlist change, so every path is read before the first cell goes in.
  set shortfalls {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 5000 -endpoint_path_count 1] {
    set pins {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port] || [get_property $pin is_clock]} {
        continue
      }
      # Macro pins are left out, since a cell at an SRAM's pin channel can't be given guides that reach it.
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set iterm [sta::sta_to_db_pin $pin]
      if {$net ne "NULL" && ![is_fixed_net $net] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $pin
      }
    }
    lappend shortfalls [list [get_property $path endpoint] $pins]
  }
  set unfixed {}
  set used [dict create]
  set count 0
  foreach shortfall_entry $shortfalls {
    lassign $shortfall_entry endpoint pins
    # A cell put in for an earlier endpoint may already have mended this one.
    set shortfall [expr {($hold_margin - [sta_slack $endpoint min]) * 1e12}]
    if {$shortfall <= 0} {
      continue
    }
    lassign [delay_cell_for $shortfall] cell slow_delay
    set needed [expr {$setup_margin + $slow_delay * 1e-12}]
    set best ""
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      if {[dict exists $blocked $pin_name] || [dict exists $used $pin_name]} {
        continue
      }
      if {[sta_slack $pin max] >= $needed} {
        set best $pin
      }
    }
    if {$best eq ""} {
      lappend unfixed [get_full_name $endpoint]
      continue
    }
    dict set used [get_full_name $best] 1
    if {[llength $shortfalls] <= 10} {
      puts [format "hold: %s short by %.1f ps, delay cell ahead of %s" [get_full_name $endpoint] $shortfall \
        [get_full_name $best]]
    }
    lassign [[sta::sta_to_db_pin $best] getAvgXY] found x y
    insert_buffer -buffer_cell [lindex [get_lib_cells $cell] 0] -net [get_nets -of_objects $best] \
      -load_pins $best -buffer_name hold_branch -net_name hold_branch_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr count
  }
  set inserted [lmap inst [$block getInsts] {
    expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]}
  }]
  puts [format "hold round %d: %d paths short, %d delay cells added, %d shortened or removed, %d with no room" \
    $round [llength $shortfalls] $count $undone [llength $unfixed]]
  if {!$count && !$undone} {
    break
  }
}
refresh_parasitics
foreach endpoint $unfixed {
  puts "hold left short at $endpoint, no pin with setup room"
}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
  puts [format "hold short after repair: %s %.1f ps" [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}

set added {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || $inst in $resized} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# ECO_CELL_PADDING keeps that many free sites beside each new or resized cell. It did not cure the top's
# DRT-1231 stops, whose scan input keeps its access point with a delay cell legalised beside it.
if {$::env(ECO_CELL_PADDING) > 0 && [llength $added]} {
  set_placement_padding -instances [lmap inst $added { sta::find_instance [$inst getName] }] \
    -left $::env(ECO_CELL_PADDING) -right $::env(ECO_CELL_PADDING)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# A net made by the repair takes the guides of the net that it was cut from, and every net at a new cell gets
# a box around the cell on the lower layers, so that the guides reach its pins.
set reach [expr {2 * $dbu}]
set tech [$block getTech]
set lower_layers [lmap {name above} {M1 M2 M2 M3 M3 M4 M4 M4} { list [$tech findLayer $name] [$tech findLayer $above] }]
set original_guides [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getGuides]]} {
      dict set original_guides [$inst getName] [net_guides $net]
    }
  }
}
foreach inst $added {
  set box [$inst getBBox]
  set cell_guides [lmap pair $lower_layers {
    lassign $pair layer above
    list $layer $above [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] 1
  }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    # A clock sink buffer's nets are the only clock nets that the repair changes.
    set clock_sink [string match clock_sink* [lindex [split [$inst getName] /] end]]
    if {$net eq "NULL" || ([$net getSigType] ne "SIGNAL" && !($clock_sink && [$net getSigType] eq "CLOCK"))} {
      continue
    }
    set guides [concat [net_guides $net] $cell_guides]
    if {![llength [$net getGuides]] && [dict exists $original_guides [$inst getName]]} {
      lappend guides {*}[dict get $original_guides [$inst getName]]
    }
    set_guides $net $guides
    lappend touched [$net getName]
  }
}
puts "delay cells added: [llength $added]"
report_block repaired

# REROUTE
# A net that was merged into another is gone. The rest lose their wires and are routed again. With
# ECO_REROUTE_NEIGHBOURS = 1 the signal nets of every cell within a site row of a new or resized cell are
# routed again too, which did not cure the top's DRT-1231 stops either.
if {$::env(ECO_REROUTE_NEIGHBOURS)} {
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set neighbours 0
  foreach inst $added {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - 4 * $row}]
    set x1 [expr {[$box xMax] + 4 * $row}]
    set y0 [expr {[$box yMin] - $row}]
    set y1 [expr {[$box yMax] + $row}]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1
          || [[$other getMaster] isBlock]} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getGuides]]} {
          lappend touched [$net getName]
          incr neighbours
        }
      }
    }
  }
  puts "pins beside new cells: $neighbours"
}
# A wire that the router left split on a global-route grid line over its own pin, beside the pin's access
# points, stopped the top's reroute in its third pass with DRT-1231 (g_entry[6].valid/SI, x = 128.82 um), on a
# pin that pin access serves. With ECO_SPLIT_WIRES = 1 such nets are routed again as well.
if {$::env(ECO_SPLIT_WIRES) && [llength $touched]} {
  set lines [dict create]
  foreach x [[$block getGCellGrid] getGridX] {
    dict set lines x$x 1
  }
  foreach y [[$block getGCellGrid] getGridY] {
    dict set lines y$y 1
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $decoder begin [$net getWire]
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      lassign [$decoder getPoint_ext] x y extension
      if {$op != $odb::dbWireDecoder_POINT_EXT || $extension != 0
          || !([dict exists $lines x$x] || [dict exists $lines y$y])} {
        continue
      }
      foreach iterm [$net getITerms] {
        set access [lindex [$iterm getPrefAccessPoints] 0]
        set box [$iterm getBBox]
        if {$access eq "" || $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        set point [lmap a [$access getPoint] b [[$iterm getInst] getLocation] {expr {$a + $b}}]
        if {$point ne [list $x $y]} {
          puts "wire of [$net getName] split at ($x, $y) on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          lappend touched [$net getName]
        }
      }
    }
  }
}

set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "nets to route again: $rerouted"

# ECO_ROUTE_ITERATIONS stops detailed routing after that many passes.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
}
if {$rerouted} {
  detailed_route {*}$route_args
}

# FILL AND SUPPLY PINS
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
