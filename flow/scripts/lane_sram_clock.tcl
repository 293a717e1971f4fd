set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

# SRAM CLOCK ADVANCE
# Each SRAM clock pin is hung on the ungated tree so that it leads the mean register arrival by about
# 30 ps at the slow corner. Its 25 fF pin would slow a tree net and every register on it, so each SRAM
# gets a buffer of its own beside the pin. The delay cells that hold repair puts on the SRAM inputs
# cover the rest of their 55 ps hold.
set advance_ps 30.0
set advance_window_ps 8.0

proc register_mean_arrival {} {
  set times {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x64"} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Names are looked up exactly, since the flattened instance names hold escaped brackets.
proc pin_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no pin $name"
  }
  return [get_property $pin arrival_max_rise]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list $x $y]
}

# A tree net is ungated when the buffers above it lead back to the port without a clock gate.
proc ungated {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [expr {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] core_clk] >= 0}]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# TREE NETS
estimate_parasitics -placement
set mean [register_mean_arrival]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated $net]} {
    continue
  }
  set arrival [pin_arrival [$inst getName]/Y]
  if {$arrival < $mean - 100.0} {
    continue
  }
  set points [lmap iterm [$net getITerms] { pin_xy $iterm }]
  lappend candidates [list $net $arrival $points]
}
puts [format "Register clock arrival %.1f ps (mean), %d ungated tree nets as SRAM sources" $mean [llength $candidates]]

# SRAM BUFFERS
set buffers {}
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  set pin [[$block findInst $name] findITerm clk]
  set short_name [string map {/ _ \\ {} [ {} ] {} . _} $name]
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_$short_name]
  set net [odb::dbNet_create $block sram_clock_net_$short_name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [pin_xy $pin] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffers [list $name $buffer]
}

# The buffer's own delay is guessed first and then taken from the measured arrivals.
set buffer_ps 25.0
set aims [dict create]
foreach entry $buffers {
  dict set aims [lindex $entry 0] [expr {$mean - $advance_ps - $buffer_ps}]
}
foreach round {1 2 3 4} {
  foreach entry $buffers {
    lassign $entry name buffer
    if {![dict exists $aims $name]} {
      continue
    }
    set aim [dict get $aims $name]
    lassign [pin_xy [$buffer findITerm Y]] x y
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival points
      set distance [tcl::mathfunc::min {*}[lmap point $points {
        expr {(abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) / double($dbu)}
      }]]
      set score [expr {abs($arrival - $aim) + 0.5 * $distance}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net]
      }
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex $best 1]
  }
  estimate_parasitics -placement
  set mean [register_mean_arrival]
  set misses [dict create]
  foreach entry $buffers {
    lassign $entry name buffer
    if {![dict exists $aims $name]} {
      continue
    }
    set aim [dict get $aims $name]
    set arrival [pin_arrival $name/clk]
    set error [expr {$mean - $advance_ps - $arrival}]
    if {abs($error) > $advance_window_ps} {
      dict set misses $name [expr {$aim + $error}]
    }
  }
  if {![dict size $misses]} {
    break
  }
  set aims $misses
}

foreach entry $buffers {
  lassign $entry name buffer
  set source [[[$buffer findITerm A] getNet] getName]
  set arrival [pin_arrival $name/clk]
  puts [format "SRAM %-42s from %-34s arrives %.1f ps, %.1f ps ahead of the registers" \
    $name $source $arrival [expr {$mean - $arrival}]]
}
