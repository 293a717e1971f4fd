# The SDC's global cell derate of each side, from its text: set_timing_derate -early|-late X with no object,
# with or without -cell_delay. The reader of a view applies the same factor to the view's arcs.
proc view_global_derates {text} {
  set factors {}
  foreach line [split $text \n] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)(\s+-cell_delay)?\s*$} $line -> side value]} {
      dict set factors $side $value
    }
  }
  foreach side {early late} {
    if {![dict exists $factors $side]} {
      error "the SDC has no global $side cell derate"
    }
  }
  return $factors
}

# {port {clock {rise|fall {min|max ps}}}}: the earliest and latest arrival of each clock's paths at each output,
# as the session stands (derates and loads as set), from the tags at the port's vertex. Each clock is named by
# its source port, as the views' related_pin names it.
proc view_output_arrivals {outputs} {
  set sources {}
  foreach clock [all_clocks] {
    set ports [lmap source [get_property $clock sources] {get_full_name $source}]
    if {[llength $ports] != 1} {
      error "clock [get_full_name $clock] has [llength $ports] sources, expected one port"
    }
    dict set sources [get_full_name $clock] [lindex $ports 0]
  }
  # The tags are read straight off the graph, so bring the arrivals up to date first, as sdc.tcl does.
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found {}
  foreach name $outputs {
    set pin [sta::get_port_pin [get_ports $name]]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock launch]} continue
          if {![dict exists $sources $clock]} continue
          if {$launch ne "^"} {
            error "$name has a path launched on the falling edge of $clock, which the views do not handle"
          }
          set clock [dict get $sources $clock]
          set arrival [sta::time_sta_ui [$path arrival]]
          if {[dict exists $found $name $clock $edge $side]} {
            set arrival [tcl::mathfunc::$side $arrival [dict get $found $name $clock $edge $side]]
          }
          dict set found $name $clock $edge $side $arrival
        }
        $paths finish
      }
    }
  }
  return $found
}

# Port slews of the view sessions. bounds is {pattern ps ...}, first match first; the clock ports named in it
# are set apart, since their edge moves with the side being measured.
proc view_slow_edges {bounds clocks} {
  foreach {slew pattern} [lreverse $bounds] {
    if {$pattern ni $clocks} {
      set_input_transition $slew [get_ports $pattern]
    }
  }
}

proc view_fast_edges {inputs} {
  set_input_transition 0 [get_ports $inputs]
}

proc view_clock_edges {clocks slew} {
  set_input_transition $slew [get_ports $clocks]
}

# {port {clock {rise|fall {min|max ps}}}}: the latest arrivals of one measurement with the earliest of another.
proc view_side_arrivals {late early} {
  set found {}
  dict for {port clocks} $late {
    dict for {clock edges} $clocks {
      dict for {edge sides} $edges {
        if {![dict exists $early $port $clock $edge min]} {
          error "no earliest arrival at $port ($clock, $edge) with the clock at its floor"
        }
        dict set found $port $clock $edge [dict create max [dict get $sides max] \
          min [dict get $early $port $clock $edge min]]
      }
    }
  }
  return $found
}

# {port {rise|fall ps}}: the latest slew at each output's own vertex, after the lane's or the top's own wire.
proc view_output_slews {outputs} {
  set found {}
  foreach name $outputs {
    set pin [sta::get_port_pin [get_ports $name]]
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew]} {
        error "no slew at $name ($edge)"
      }
      dict set found $name $edge $slew
    }
  }
  return $found
}

# {port {clock {rise|fall {min|max ps}}}}: the shift that takes each clock-to-output table, written from the
# latest nominal arrival, to the derated arrival of each side divided by the reader's factor for that side.
# write_timing_model's one table per output follows the latest path, so a hold check on it is optimistic by the
# spread between the earliest and the latest path. Each corner therefore gets a max view and a min view.
proc view_output_steps {nominal derated factors} {
  set steps {}
  dict for {name clocks} $derated {
    dict for {clock edges} $clocks {
      dict for {edge sides} $edges {
        if {![dict exists $nominal $name $clock $edge max]} {
          error "no nominal latest arrival at $name ($clock, $edge)"
        }
        set latest [dict get $nominal $name $clock $edge max]
        foreach {side factor} [list min [dict get $factors early] max [dict get $factors late]] {
          if {![dict exists $sides $side]} {
            error "no derated $side arrival at $name ($clock, $edge)"
          }
          dict set steps $name $clock $edge $side [expr {[dict get $sides $side] / $factor - $latest}]
        }
      }
    }
  }
  return $steps
}

# {input {rise|fall margin}}: the worst setup (side max) or hold (side min) margin of each input against the
# registers of one clock (all of them without a clock), in the form of write_timing_model's checks, with every
# input delay at zero.
proc view_input_margins {inputs side period {clock ""}} {
  set margins [dict create]
  set to [expr {$clock eq "" ? {} : [list -to [get_clocks $clock]]}]
  foreach name $inputs {
    foreach edge {rise fall} {
      set worst ""
      foreach end [find_timing_paths -${edge}_from [get_ports $name] {*}$to -path_delay $side -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne ""} {
        dict set margins $name $edge [expr {$side eq "max" ? $period - $worst : -$worst}]
      }
    }
  }
  return $margins
}

# {input {clock pin ...}}: the clock pins that each input's checks in write_timing_model's file relate to.
proc view_check_clocks {source} {
  set file [open $source]
  set lines [split [read $file] \n]
  close $file
  set port ""
  set related ""
  set found {}
  foreach line $lines {
    if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> port]} {
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (setup|hold|recovery|removal)_rising;} $line]} {
      if {![dict exists $found $port] || $related ni [dict get $found $port]} {
        dict lappend found $port $related
      }
    }
  }
  return $found
}

# The value of a one-dimensional table at x, linear between its points and beyond its ends.
proc view_interpolate {index table x} {
  if {[llength $index] != [llength $table] || [llength $index] < 2} {
    error "table of [llength $table] values over [llength $index] points"
  }
  set k 1
  while {$k < [llength $index] - 1 && $x > [lindex $index $k]} {
    incr k
  }
  set x0 [lindex $index [expr {$k - 1}]]
  set x1 [lindex $index $k]
  set y0 [lindex $table [expr {$k - 1}]]
  set y1 [lindex $table $k]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Rewrites write_timing_model's file into the view of one side (min or max):
#  - each setup and hold value (recovery and removal alike) takes its derate step, {side {port {clock pin
#    {edge ps}}}} in check_steps;
#  - each clock-to-output delay table takes the step of this side from view_output_steps;
#  - in the max view each output's transition table rises so that at the output's own load (its capacitance,
#    the level's wire, which the reader adds to its own load) it gives the slew measured at the output
#    (output_slews): write_timing_model reads the slew off the driving cell's table, before the wire to the
#    pin, which left the top's cell behind the lane's vd_data[14] too fast at SS. The min view keeps the faster
#    slew of the cell;
#  - inputs that match a pattern of slew_bounds {pattern ps ...} get that max_transition;
#  - VDD and VSS become power and ground pins under a voltage map at the library's nominal voltage; where the
#    netlist had no supply ports, the two pins go in after the cell's is_macro_cell line.
# A table, check or supply that the file holds and the steps do not cover stops the script.
proc view_rewrite {source target library side check_steps output_steps slew_bounds output_slews} {
  set file [open $source]
  set lines [split [read $file] \n]
  close $file
  set port ""
  set check ""
  set related ""
  set arc ""
  set edge ""
  set counts [dict create checks 0 arcs 0 limits 0 supplies 0 slews 0]
  set output_pin 0
  set pin_load 0
  set index {}
  set transition 0
  set output {}
  set skip 0
  set has_supplies [regexp {pin\("VDD"\)} [join $lines \n]]
  foreach line $lines {
    if {$skip} {
      if {[regexp {^\s*\}\s*$} $line]} {
        set skip 0
      }
      continue
    }
    if {[regexp {^library \(([^)]+)\) \{} $line -> name]} {
      set line "library ($library) \{"
    } elseif {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+);} $line -> indent volts]} {
      append line "\n${indent}voltage_map (VDD, $volts);\n${indent}voltage_map (VSS, 0);"
      dict incr counts supplies
    } elseif {!$has_supplies && [regexp {^(\s*)is_macro_cell : true;} $line -> indent]} {
      lappend output $line
      foreach {supply type} {VDD primary_power VSS primary_ground} {
        lappend output "${indent}pg_pin(\"$supply\") \{" "${indent}  voltage_name : \"$supply\";" \
          "${indent}  pg_type : $type;" "${indent}\}"
        dict incr counts supplies
      }
      continue
    } elseif {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{} $line -> indent supply]} {
      set type [expr {$supply eq "VDD" ? "primary_power" : "primary_ground"}]
      lappend output "${indent}pg_pin(\"$supply\") \{" "${indent}  voltage_name : \"$supply\";" \
        "${indent}  pg_type : $type;" "${indent}\}"
      set skip 1
      dict incr counts supplies
      continue
    } elseif {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> port]} {
      set check ""
      set arc ""
      set edge ""
      set output_pin 0
    } elseif {[regexp {^\s*direction : output;} $line]} {
      set output_pin 1
    } elseif {$output_pin && [regexp {^\s*capacitance : ([0-9.]+);} $line -> pin_load]} {
      set output_pin 0
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> axis]} {
      set index [lmap value [split $axis ,] {string trim $value}]
    } elseif {[regexp {^(\s*)direction : input;} $line -> indent]} {
      foreach {pattern slew} $slew_bounds {
        if {[string match $pattern $port]} {
          append line "\n${indent}max_transition : $slew;"
          dict incr counts limits
          break
        }
      }
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set check ""
      set arc ""
      set related ""
      set edge ""
      set transition 0
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> kind]} {
      switch -- $kind {
        setup_rising - recovery_rising { set check max }
        hold_rising - removal_rising { set check min }
        rising_edge { set arc clocked }
        min_clock_tree_path - max_clock_tree_path {}
        default { error "$source: timing type $kind at $port is not handled" }
      }
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
    } elseif {$arc ne "" && [regexp {^\s*cell_(rise|fall)} $line -> edge]} {
    } elseif {$arc ne "" && [regexp {^\s*(rise|fall)_transition} $line -> edge]} {
      set transition 1
    } elseif {$edge ne "" && ($check ne "" || $arc ne "") && [regexp {^(\s*)values\("([^"]+)"\)(.*)$} $line -> indent values rest]} {
      if {$transition} {
        set transition 0
        set table [lmap value [split $values ,] {string trim $value}]
        if {$side eq "max" && [llength $table] > 1} {
          if {![dict exists $output_slews $port $edge]} {
            error "no measured slew at $port ($edge)"
          }
          set own [view_interpolate $index $table $pin_load]
          set step [expr {max(0.0, [dict get $output_slews $port $edge] - $own)}]
          set line "${indent}values(\"[join [lmap value $table {format %.5f [expr {$value + $step}]}] ,]\")$rest"
          if {$step > 0} {
            dict incr counts slews
          }
        }
        set edge ""
        lappend output $line
        continue
      }
      if {$check ne ""} {
        if {![dict exists $check_steps $check $port $related $edge]} {
          error "no $check check step for $port against $related ($edge)"
        }
        set step [dict get $check_steps $check $port $related $edge]
        dict incr counts checks
      } else {
        if {![dict exists $output_steps $port $related $edge $side]} {
          error "no $side arrival step for $port from $related ($edge)"
        }
        set step [dict get $output_steps $port $related $edge $side]
        dict incr counts arcs
      }
      set values [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $step}]}] ,]
      set line "${indent}values(\"$values\")$rest"
      set edge ""
    }
    lappend output $line
  }
  if {[dict get $counts supplies] != 3} {
    error "$source: [dict get $counts supplies] of the voltage map, VDD and VSS found, expected 3"
  }
  set file [open $target w]
  puts -nonewline $file [join $output \n]
  close $file
  return $counts
}
