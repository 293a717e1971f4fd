# The top's timing views of one corner, max and min (view_tables.tcl), written in openroad from sign-off's copy
# of the routed top and its extraction, with each lane timed by its own max view for late analysis and its min
# view for early analysis (read_liberty -max and -min). The view comparison (make view-compare) checks the
# result against flat timing of both levels' netlists. One corner a session: with several loaded, every view
# gets the slow clock-to-output. A flat session on both levels' netlists had not finished write_timing_model
# after 18 minutes, where this one takes a few.
set corner $::env(TOP_VIEW_CORNER)
set views $::env(TOP_VIEWS)
source [file dirname [info script]]/view_tables.tcl
source [file dirname [info script]]/handoff_parasitics.tcl
file mkdir $views/work_$corner

# LIBRARIES
# The kit's clock gate has a falling-only arc under the condition (ENA) + (!ENA * SE), on which OpenSTA passes
# no rising edge while scan enable is held. The session reads a copy without that condition, as flat timing
# and sign-off's timing do.
foreach file $::env(TOP_VIEW_LIBERTY) {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  if {[file extension $file] eq ".lib"} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $pattern $text {\1} text]} {
      set file $views/work_$corner/[file tail $file]
      set channel [open $file w]
      puts -nonewline $channel $text
      close $channel
    }
  }
  read_liberty $file
}
read_liberty -max $::env(TOP_VIEW_LANE_MAX)
read_liberty -min $::env(TOP_VIEW_LANE_MIN)

# ROUTED TOP
read_db $::env(TOP_VIEW_DB)
read_parasitics $::env(TOP_VIEW_SPEF)

# CONSTRAINTS
# The functional SDC with scan enable and test mode free, so that the view keeps the shift arcs, without its
# port driving cells and loads (write_timing_model would fold them into every arc) and without its port delays,
# which write_timing_model sets aside and which the margins below replace with their own. The SRAMs sit inside
# the lanes, whose views already carry their derates.
set file [open $::env(TOP_VIEW_SDC)]
set text [read $file]
close $file
foreach command {set_driving_cell set_load set_input_delay set_output_delay} {
  regsub -all -line "^\\s*$command .*\$" $text {} text
}
set ::env(SCAN_FREE) 1
set ::clock_tree_built 1
eval $text
set_clock_latency -source 0 [all_clocks]

# PORT SLEWS
# As for the lane's views: setup at each input's slew bound, which the view carries as its max_transition, and
# hold at an ideal edge; the clocks at their bound (40 ps) for the model, for hold at inputs and setup at
# outputs, and at their floor (10 ps) for setup at inputs and hold at outputs. The bounds are those that the
# SDC's driving cell stays within on the top's port nets: on hclk's port net it gives 31 ps at SS, which a
# 25 ps bound left 2.6 ps optimistic for setup at ahb_hrdata[5] (runs/view_compare_2.rst).
set clock_slew_bound 40
set clock_slew_floor 10
set clock_ports {core_clk hclk}
set data_inputs [lmap port [get_ports -filter "direction == input" *] {get_full_name $port}]
set data_inputs [lmap port $data_inputs {expr {$port in $clock_ports ? [continue] : $port}}]
set slew_bounds [list core_clk $clock_slew_bound hclk $clock_slew_bound rx* 50 ahb_* 100 core_rst_n 200 \
  scan_* 250 test_mode 250]
foreach port $data_inputs {
  set bounded 0
  foreach {pattern slew} $slew_bounds {
    if {[string match $pattern $port]} {
      set bounded 1
    }
  }
  if {!$bounded} {
    error "input $port matches no slew bound"
  }
}
view_slow_edges $slew_bounds $clock_ports
view_clock_edges $clock_ports $clock_slew_bound

# TIMING MODEL
report_checks -path_delay min_max -format end -group_path_count 3
set raw $views/work_$corner/arf_top_${corner}_raw.lib
write_timing_model -library_name arf_top_$corner -cell_name arf_top $raw

# MARGINS AND ARRIVALS
# Each clock's checks are measured on the inputs that the model checks against it, with every input delay at
# zero on that clock alone, so that each path is timed within one clock, as write_timing_model's checks are.
# An input checked against one clock only reaches only that clock's registers, and its launch is ideal, so
# the slack at its own vertex is its worst path's, with no clock reconvergence credit to carry: one timing
# update serves all of them. An input checked against both clocks takes a path search to each clock's
# registers.
set check_clocks [view_check_clocks $raw]
proc clock_margins {check_clocks side} {
  set margins {}
  foreach clock {core_clk hclk} {
    set inputs [dict keys [dict filter $check_clocks script {port clocks} {expr {$clock in $clocks}}]]
    if {![llength $inputs]} continue
    foreach other {core_clk hclk} {
      unset_input_delay -clock $other [get_ports [dict keys $check_clocks]]
    }
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set period [get_property [get_clocks $clock] period]
    set shared [dict keys [dict filter $check_clocks script {port clocks} {expr {[llength $clocks] > 1}}]]
    foreach port $inputs {
      if {$port in $shared} continue
      set pin [sta::get_port_pin [get_ports $port]]
      foreach edge {rise fall} {
        set slack [get_property $pin slack_${side}_$edge]
        # An edge without a path has no check in the model either; view_rewrite stops on a check without a step.
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        dict set margins $port $clock $edge [expr {$side eq "max" ? $period - $slack : -$slack}]
      }
    }
    dict for {port edges} [view_input_margins [lmap port $inputs {expr {$port in $shared ? $port : [continue]}}] \
        $side $period $clock] {
      dict for {edge margin} $edges {
        dict set margins $port $clock $edge $margin
      }
    }
  }
  return $margins
}
set outputs [lmap port [get_ports -filter "direction == output" *] {get_full_name $port}]
set factors [view_global_derates $text]

set late_arrivals [view_output_arrivals $outputs]
set output_slews [view_output_slews $outputs]
view_clock_edges $clock_ports $clock_slew_floor
set early_arrivals [view_output_arrivals $outputs]
set derated [dict create max [clock_margins $check_clocks max]]
view_clock_edges $clock_ports $clock_slew_bound
view_fast_edges $data_inputs
dict set derated min [clock_margins $check_clocks min]

unset_timing_derate
view_slow_edges $slew_bounds $clock_ports
set nominal [dict create max [clock_margins $check_clocks max] min [clock_margins $check_clocks min]]
foreach clock {core_clk hclk} {
  unset_input_delay -clock $clock [get_ports [dict keys $check_clocks]]
}
set nominal_arrivals [view_output_arrivals $outputs]

set derated_arrivals [view_side_arrivals $late_arrivals $early_arrivals]
set check_steps {}
foreach side {max min} {
  dict for {port clocks} [dict get $derated $side] {
    dict for {clock edges} $clocks {
      dict for {edge margin} $edges {
        if {![dict exists $nominal $side $port $clock $edge]} {
          error "no nominal $side margin at $port ($clock, $edge) to measure its derate"
        }
        dict set check_steps $side $port $clock $edge [expr {$margin - [dict get $nominal $side $port $clock $edge]}]
      }
    }
  }
}
set output_steps [view_output_steps $nominal_arrivals $derated_arrivals $factors]

# MAX AND MIN VIEWS
foreach side {max min} {
  set counts [view_rewrite $raw $views/arf_top_${corner}_$side.lib arf_top_${corner}_$side $side $check_steps \
    $output_steps $slew_bounds $output_slews]
  puts "View arf_top_${corner}_$side: [dict get $counts checks] derated checks, [dict get $counts arcs]\
    clock-to-output tables, slew limits on [dict get $counts limits] inputs, [dict get $counts slews] transition tables\
    raised to the output's slew, supplies as power pins"
}
file delete $raw
