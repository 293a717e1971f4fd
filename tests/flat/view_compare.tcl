proc need_file {what path} {
  if {![file readable $path]} {
    puts "FAIL  $what: cannot read $path"
    exit 1
  }
  return $path
}

set style $::env(VIEW_STYLE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set scenario "$style $mode $corner"
set table $::env(VIEW_TABLE)
if {$style ni {view flat}} {
  puts "FAIL  $scenario: VIEW_STYLE must be view or flat"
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

# NETLISTS
if {$style eq "view"} {
  read_liberty [need_file "lane view" $::env(VIEW_LANE_LIBERTY)]
} else {
  read_verilog [need_file "lane netlist" $::env(FLAT_LANE_NETLIST)]
}
read_verilog [need_file "top netlist" $::env(FLAT_TOP_NETLIST)]
if {[catch {link_design arf_top} message]} {
  puts "FAIL  link $scenario: $message"
  exit 1
}
set lanes [lsort [lmap cell [get_cells -filter "ref_name == arf_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 4} {
  puts "FAIL  link $scenario: lane copies [join $lanes {, }], expected four"
  exit 1
}

# PARASITICS
if {[catch {read_spef [need_file "top SPEF" $::env(FLAT_TOP_SPEF)]} message]} {
  puts "FAIL  parasitics $scenario: top SPEF: $message"
  exit 1
}
if {$style eq "flat"} {
  foreach lane $lanes {
    if {[catch {read_spef -path $lane [need_file "lane SPEF" $::env(FLAT_LANE_SPEF)]} message]} {
      puts "FAIL  parasitics $scenario: lane SPEF on $lane: $message"
      exit 1
    }
  }
}

# CONSTRAINTS
set ::clock_tree_built $::env(FLAT_PROPAGATED)
read_sdc [need_file "$mode SDC" $::env(FLAT_SDC)]

set sram [get_lib_cells -quiet */fakeram_256x64]
if {![llength $sram]} {
  puts "FAIL  libraries $scenario: no fakeram_256x64 among the Liberty files"
  exit 1
}
set_timing_derate -early 1.10 -cell_check $sram
set_timing_derate -late 1.10 -cell_check $sram

# REFERENCE ARRIVAL
# Port budgets count from the mean register clock arrival. With the views the lanes' registers are hidden and
# their clock pins count instead, so the stream and verdict pins move by the difference of the two means.
set references {}
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  lappend references [list $name [format %.2f [mean_clock_arrival $name]]]
}

# LANE PINS
# The clock pin is left out. The scan pins are kept in both modes: in func they must come out unconstrained in
# both styles, and in shift they carry the only paths that matter. The views declare VDD and VSS as plain
# inputs, which the lane netlist does not have, so they are left out too.
set pins {}
set patterns [expr {[info exists ::env(VIEW_PINS)] ? $::env(VIEW_PINS) : "*"}]
foreach lane $lanes {
  foreach pin [get_pins [lmap pattern $patterns { string cat $lane/ $pattern }]] {
    if {[get_property $pin direction] ni {input output}} continue
    if {[file tail [get_full_name $pin]] in {core_clk VDD VSS}} continue
    lappend pins $pin
  }
}
puts "Lane pins $scenario: [llength $pins] on [join $lanes {, }]"

# PER-PIN SLACKS
# Vertex slacks are not used, because their required times carry the clock reconvergence credit of the worst
# path at each endpoint, which reads up to 16 ps high on a pin that shares that endpoint. Each pin gets its own
# path search instead, seeded at the startpoints behind it to keep the search small.
proc inside {lane name} {
  return [string match $lane/* $name]
}

# The driver outside the lane for an input, inside it for an output. The connected pins run across the
# hierarchy, so a lane output finds its driver behind the hierarchical pin.
proc driver_of {pin} {
  set lane [file dirname [get_full_name $pin]]
  set input [expr {[get_property $pin direction] eq "input"}]
  set driver ""
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_hierarchical] || ![$other is_driver]} continue
    if {[inside $lane [get_full_name $other]] != $input} {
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

set rows {}
set started [clock seconds]
foreach pin $pins {
  set name [get_full_name $pin]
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
    }
  }
  lappend rows [list $name $direction $setup $hold]
  if {[llength $rows] % 500 == 0} {
    puts "Per-pin search $scenario: [llength $rows] pins after [expr {[clock seconds] - $started}] s"
  }
}
puts "Per-pin search $scenario: [llength $rows] pins in [expr {[clock seconds] - $started}] s"

# TABLE
set file [open $table.part w]
puts $file "# style $style"
puts $file "# mode $mode"
puts $file "# corner $corner"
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
