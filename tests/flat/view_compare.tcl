# One session of the view comparison: the worst setup and hold slack through each pin of one level's views,
# timed either on the views (style view) or on both levels' netlists and extraction (style flat), in one mode
# and corner. view_compare.py compares the two tables.
#
# Level lane: arf_top with its four lanes, at every lane pin, with the top's SDC.
# Level top: at every port of arf_top, with the top's SDC on the ports. The view style times the view as the
# one instance u_top of a wrapper with the same ports; the flat style times arf_top itself, so that its port
# nets keep their parasitics (under a wrapper the port's net is the wrapper's, which has none), and names each
# port u_top/PORT in its table.
proc need_file {what path} {
  if {![file readable $path]} {
    puts "FAIL  $what: cannot read $path"
    exit 1
  }
  return $path
}

set style $::env(VIEW_STYLE)
set level $::env(VIEW_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set table $::env(VIEW_TABLE)
lassign [split [expr {[info exists ::env(VIEW_PART)] ? $::env(VIEW_PART) : "1/1"}] /] part parts
set scenario "$level $style $mode $corner part $part/$parts"
if {$style ni {view flat} || $level ni {lane top}} {
  puts "FAIL  $scenario: VIEW_STYLE must be view or flat and VIEW_LEVEL lane or top"
  exit 1
}
if {![string is integer -strict $part] || ![string is integer -strict $parts] || $part < 1 || $part > $parts} {
  puts "FAIL  $scenario: VIEW_PART must be K/N with 1 <= K <= N"
  exit 1
}
file mkdir [file dirname $table]
file delete -force $table

# LIBRARIES
# The same copies without the clock gate's scan enable condition as flat_timing.tcl reads, so that gated
# registers stay clocked in shift mode.
set liberty_copies [file dirname $table]/liberty
file mkdir $liberty_copies
foreach file $::env(FLAT_LIBERTY) {
  need_file "$corner Liberty" $file
  if {[file extension $file] eq ".lib"} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $pattern $text {\1} text]} {
      set file $liberty_copies/[file tail $file]
      set channel [open $file w]
      puts -nonewline $channel $text
      close $channel
    }
  }
  read_liberty $file
}

# The view style reads the level's max view for late analysis and its min view for early analysis, as the
# flow and chip integration do with read_liberty -max and -min. The same file twice stands for a single view.
if {$style eq "view"} {
  set view_max [need_file "max view" $::env(VIEW_LIBERTY_MAX)]
  set view_min [need_file "min view" $::env(VIEW_LIBERTY_MIN)]
  if {$view_max eq $view_min} {
    read_liberty $view_max
  } else {
    read_liberty -max $view_max
    read_liberty -min $view_min
  }
}

# NETLISTS
set top_cell [expr {$level eq "top" && $style eq "view" ? "arf_view_wrapper" : "arf_top"}]
if {$style eq "flat"} {
  read_verilog [need_file "lane netlist" $::env(FLAT_LANE_NETLIST)]
}
if {$style eq "flat" || $level eq "lane"} {
  read_verilog [need_file "top netlist" $::env(FLAT_TOP_NETLIST)]
}
if {$level eq "top" && $style eq "view"} {
  read_verilog [need_file "wrapper" $::env(VIEW_WRAPPER)]
}
if {[catch {link_design $top_cell} message]} {
  puts "FAIL  link $scenario: $message"
  exit 1
}
set lanes [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == arf_lane" *] { get_full_name $cell }]]
if {($style eq "flat" || $level eq "lane") && [llength $lanes] != 4} {
  puts "FAIL  link $scenario: lane copies [join $lanes {, }], expected four"
  exit 1
}

# PARASITICS
if {$style eq "flat" || $level eq "lane"} {
  if {[catch {read_spef [need_file "top SPEF" $::env(FLAT_TOP_SPEF)]} message]} {
    puts "FAIL  parasitics $scenario: top SPEF: $message"
    exit 1
  }
}
if {$style eq "flat"} {
  foreach lane $lanes {
    if {[catch {read_spef -path $lane [need_file "lane SPEF" $::env(FLAT_LANE_SPEF)]} message]} {
      puts "FAIL  parasitics $scenario: lane SPEF on $lane: $message"
      exit 1
    }
  }
}

# REFERENCE ARRIVAL
# Port budgets count from the mean register clock arrival (at_mean_arrival). Both styles of the lane level take
# the reference of the top's own sign-off, which leaves the lanes out: sign-off reads each lane as a block, and
# its mean runs over the top's own registers. The view style therefore counts no lane clock pin, and the flat
# style no register inside a lane, and both choose the same register. The flat mean over every register, which
# flat_timing.tcl takes, is recorded beside it. At the top level both styles count the port delays from the
# clock's edge at the port, since the wrapper has no register of its own, as chip integration would place them.
proc view_reference_overrides {} {
  global style level
  if {$level eq "top"} {
    proc ::at_mean_arrival {clock} {
      return [list -clock [get_full_name [get_clocks $clock]]]
    }
  } elseif {$style eq "view"} {
    proc ::clock_arrival::macros {} {
      return {arf_lane}
    }
  } else {
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::all_latencies $skip] {
        dict for {pin corners} $pins {
          if {![string match u_lane* [get_full_name $pin]]} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
  }
}

# CONSTRAINTS
set ::clock_tree_built $::env(FLAT_PROPAGATED)
set channel [open [need_file "$mode SDC" $::env(FLAT_SDC)]]
set sdc [read $channel]
close $channel
# At the top level a bound that ignores clock latency (set_max_delay -ignore_clock_latency on core_rst_n,
# ahb_hresetn and the crossings between hclk and core_clk) is a budget inside the block, which the block's own
# sign-off times and which no Liberty check can carry: the view's check counts the clock's latency inside the
# block. Both styles leave those bounds out, so that each port is compared on the check that the view holds.
if {$level eq "top"} {
  set removed [regsub -all -line {^\s*set_max_delay .*-ignore_clock_latency.*$} $sdc {} sdc]
  puts "Constraints $scenario: $removed bounds that ignore clock latency left out"
}
if {![regsub -line {^source /opt/signoff/sdc.tcl$} $sdc "&\nview_reference_overrides" sdc]} {
  puts "FAIL  constraints $scenario: the SDC does not source /opt/signoff/sdc.tcl"
  exit 1
}
if {[catch {eval $sdc} message]} {
  puts "FAIL  constraints $scenario: $message"
  exit 1
}
# Sign-off propagates every clock once the tree is built. sdc.tcl does so when it measures the mean arrival,
# which the top level's override skips, so it is done here for both levels.
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

set sram [get_lib_cells -quiet */fakeram_256x64]
if {![llength $sram]} {
  puts "FAIL  libraries $scenario: no fakeram_256x64 among the Liberty files"
  exit 1
}
set_timing_derate -early 1.10 -cell_check $sram
set_timing_derate -late 1.10 -cell_check $sram

# Each clock's reference: its mean arrival and the register that port delays count from, or at the top
# level the clock's edge at the port.
set references {}
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  if {$level eq "top"} {
    lappend references [list $name 0.00 edge]
    continue
  }
  set chosen [array names ::clock_arrival::chosen $name,*]
  if {[llength $chosen] != 1} {
    puts "FAIL  constraints $scenario: [llength $chosen] reference registers for $name, expected one"
    exit 1
  }
  set pin [lindex [split [lindex $chosen 0] ,] 1]
  lappend references [list $name [format %.2f [mean_clock_arrival $name]] $pin]
}
if {$level eq "lane" && $style eq "flat"} {
  rename ::clock_arrival::latencies {}
  rename ::clock_arrival::all_latencies ::clock_arrival::latencies
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    puts [format "Reference %s %s: mean over every register %.2f ps" $scenario $name [mean_clock_arrival $name]]
  }
}

# PINS
# The clock pins are left out. The scan pins are kept in both modes: in func they must come out unconstrained
# in both styles, and in shift they carry the only paths that matter. Supply pins carry no timing. Each part
# takes every N-th pin in name order.
set instances [expr {$level eq "lane" ? $lanes : {u_top}}]
set clocks [expr {$level eq "lane" ? {core_clk} : {core_clk hclk}}]
set patterns [expr {[info exists ::env(VIEW_PINS)] ? $::env(VIEW_PINS) : "*"}]
set pins {}
set index 0
foreach instance $instances {
  if {$level eq "top" && $style eq "flat"} {
    set found [lmap port [get_ports $patterns] {sta::get_port_pin $port}]
  } else {
    set found [get_pins [lmap pattern $patterns { string cat $instance/ $pattern }]]
  }
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $found] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] ni {input output}} continue
    if {[file tail $name] in [concat $clocks VDD VSS]} continue
    if {$index % $parts == $part - 1} {
      lappend pins $pin
    }
    incr index
  }
}
puts "Pins $scenario: [llength $pins] of $index on [join $instances {, }]"

# PER-PIN SLACKS
# Vertex slacks are not used, because their required times carry the clock reconvergence credit of the worst
# path at each endpoint, which reads up to 16 ps high on a pin that shares that endpoint. Each pin gets its own
# path search instead, seeded at the startpoints behind it to keep the search small.
proc inside {instance name} {
  return [string match $instance/* $name]
}

# The driver outside the instance for an input, inside it for an output. The connected pins run across the
# hierarchy, so a pin finds its driver behind the hierarchical pin. A top-level port drives an input of the
# wrapper's instance; at a port of arf_top itself an input is its own driver and an output has the cell that
# drives its net.
proc driver_of {pin} {
  set instance [file dirname [get_full_name $pin]]
  set input [expr {[get_property $pin direction] eq "input"}]
  set port [$pin is_top_level_port]
  if {$port && $input} {
    return $pin
  }
  set driver ""
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_hierarchical] || ![$other is_driver]} continue
    set other_name [get_full_name $other]
    if {$port ? $other_name ne [get_full_name $pin] : [$other is_top_level_port] ? $input :
        [inside $instance $other_name] != $input} {
      set driver $other
      break
    }
  }
  $connected finish
  return $driver
}

# One search gives both checks: {setup hold}, "-" where no constrained path runs through the pin.
proc worst_slacks {pin starts} {
  set worst [dict create max - min -]
  foreach path [find_timing_paths -from $starts -through $pin -path_delay min_max -group_path_count 1] {
    set side [$path min_max]
    set slack [get_property $path slack]
    if {[dict get $worst $side] eq "-" || $slack < [dict get $worst $side]} {
      dict set worst $side $slack
    }
  }
  return [lmap side {max min} {
    set slack [dict get $worst $side]
    expr {$slack eq "-" ? "-" : [format %.2f $slack]}
  }]
}

# Full paths of the pins named in VIEW_REPORT_PINS, earliest and latest, for the record of a gap's cause.
set reported [expr {[info exists ::env(VIEW_REPORT_PINS)] ? $::env(VIEW_REPORT_PINS) : {}}]

set rows {}
set started [clock seconds]
foreach pin $pins {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    set name u_top/$name
  }
  set direction [get_property $pin direction]
  set setup -
  set hold -
  set driver [driver_of $pin]
  if {$driver ne "" && [get_property $driver slack_max] eq "INF" && [get_property $driver slack_min] eq "INF"} {
    set driver ""
  }
  if {$driver ne ""} {
    set starts [get_fanin -to $driver -flat -startpoints_only]
    if {[llength $starts]} {
      lassign [worst_slacks $pin $starts] setup hold
      if {$name in $reported} {
        puts "Paths through $name, $scenario:"
        report_checks -from $starts -through $pin -path_delay min_max -group_path_count 1 \
          -format full_clock_expanded -fields {slew cap input_pins} -digits 2
      }
    }
  }
  lappend rows [list $name $direction $setup $hold]
  if {[llength $rows] % 250 == 0} {
    puts "Per-pin search $scenario: [llength $rows] pins after [expr {[clock seconds] - $started}] s"
  }
}
puts "Per-pin search $scenario: [llength $rows] pins in [expr {[clock seconds] - $started}] s"

# TABLE
set file [open $table.part w]
puts $file "# style $style"
puts $file "# level $level"
puts $file "# mode $mode"
puts $file "# corner $corner"
puts $file "# part $part/$parts"
foreach reference $references {
  puts $file "# reference [join $reference { }]"
}
puts $file "pin direction setup_ps hold_ps"
foreach row $rows {
  puts $file [join $row " "]
}
puts $file "# rows [llength $rows]"
close $file
file rename -force $table.part $table
puts "PASS  table $scenario: [llength $rows] pins written to $table"
