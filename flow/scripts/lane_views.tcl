set results $::env(LANE_RESULTS)
set views $::env(LANE_VIEWS)
set corner $::env(VIEW_CORNER)
source [file dirname [info script]]/view_tables.tcl
set platform /opt/orfs/flow/platforms/asap7

# LIBERTY OF ONE CORNER
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set view_name [dict get {slow arf_lane_slow fast arf_lane_fast typical arf_lane_typ} $corner]
foreach flavour {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set stem $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_$date.lib
    read_liberty [lindex [glob $stem $stem.gz] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# ROUTED LANE
read_db $results/6_final.odb
read_spef $results/6_final.spef

# CONSTRAINTS
# The functional SDC without its port driving cells, whose delay write_timing_model would otherwise fold
# into every arc, and without its output loads: write_timing_model's arrival keeps the SDC's load, and each
# table then adds the reader's load on top of it (5.5 ps at alarm_valid at FF in runs/view_compare_2.rst).
# The top times its own drivers and loads. Scan enable stays free, so the view keeps the shift arcs.
set file [open $::env(LANE_SDC)]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
regsub -all -line {^set_load .*$} $text {} text
set ::clock_tree_built 1
eval $text
set_clock_latency -source 0 [all_clocks]

# PORT SLEWS
# The view's checks are scalars. Setup is written at the worst slew that the top may present on each
# interface (the first pattern that a port matches), and hold at an ideal edge, where the lane's input stages
# are fastest. Each input also carries that slew as its max_transition, so that the top repairs its nets to it.
# With ideal edges and no limit, map_active's setup came out 17 ps short of flat timing, and the far lanes' map
# pins saw up to 529 ps.
# The clock pin's slew moves the lane's whole tree. The views hold for any slew between a floor of 10 ps and
# the clock pin's max_transition of 25 ps: the checks and arcs that a slow tree makes pessimistic (hold at
# inputs, setup at outputs) are measured at the bound, and those that a fast tree does (setup at inputs, hold
# at outputs) at the floor. The model itself is written at the bound. The top's H-tree leaf presents 12.9 ps
# at FF and 21.5 ps at SS (runs/view_compare_2.rst); with an ideal edge as the floor the inputs' setup came out
# some 15 ps more pessimistic at SS.
set clock_slew_bound 25
set clock_slew_floor 10
set data_inputs [lmap port [get_ports -filter "direction == input" *] {get_full_name $port}]
set data_inputs [lsearch -all -inline -not -exact $data_inputs core_clk]
set slew_bounds [list core_clk $clock_slew_bound map_active* 250 rx_tvalid 120 rx_* 50 cfg_* 100 epoch_* 250 \
  rst_n 200 scan_* 250]
view_slow_edges $slew_bounds core_clk
view_clock_edges core_clk $clock_slew_bound

# TIMING MODEL
# write_timing_model's own file is the raw material of both views of this corner (view_tables.tcl).
report_checks -path_delay min_max -format end -group_path_count 3
set raw $views/${view_name}_raw.lib
write_timing_model -library_name $view_name -cell_name arf_lane $raw

# CLOCK-TO-OUTPUT ARRIVALS AND DERATED CHECKS
# write_timing_model sets the SDC's derates aside, so its checks and tables are nominal, while sign-off and
# flat timing derate the lane's data paths and its clock tree. Each input's setup takes the difference between
# its derated margin (clock at its floor) and the nominal one that the model holds, and each hold the
# difference between its derated margin at an ideal data edge (clock at its bound) and the nominal one.
# Each clock-to-output table goes to the latest derated arrival (clock at its bound) in the max view and to
# the earliest (clock at its floor) in the min view, divided by the global derate that the top applies to the
# arc itself (view_tables.tcl). Loads are as write_timing_model reads them: the lane's own wire only.
set outputs [lmap port [get_ports -filter "direction == output" *] {get_full_name $port}]
set factors [view_global_derates $text]
set_input_delay 0 -clock core_clk [get_ports $data_inputs]
set period [get_property [get_clocks core_clk] period]

set late_arrivals [view_output_arrivals $outputs]
set output_slews [view_output_slews $outputs]
view_clock_edges core_clk $clock_slew_floor
set early_arrivals [view_output_arrivals $outputs]
set derated [dict create max [view_input_margins $data_inputs max $period]]
view_clock_edges core_clk $clock_slew_bound
view_fast_edges $data_inputs
dict set derated min [view_input_margins $data_inputs min $period]
set derated_arrivals [view_side_arrivals $late_arrivals $early_arrivals]

unset_timing_derate
view_slow_edges $slew_bounds core_clk
set nominal [dict create max [view_input_margins $data_inputs max $period] min [view_input_margins $data_inputs min $period]]
set nominal_arrivals [view_output_arrivals $outputs]

set check_steps {}
foreach side {max min} {
  dict for {port edges} [dict get $derated $side] {
    dict for {edge margin} $edges {
      if {![dict exists $nominal $side $port $edge]} {
        error "no nominal $side margin at $port ($edge) to measure its derate"
      }
      dict set check_steps $side $port core_clk $edge [expr {$margin - [dict get $nominal $side $port $edge]}]
    }
  }
}
set output_steps [view_output_steps $nominal_arrivals $derated_arrivals $factors]

# MAX AND MIN VIEWS
# The reader's global factors are those of this SDC: late [dict get $factors late], early [dict get $factors early].
foreach side {max min} {
  set counts [view_rewrite $raw $views/${view_name}_$side.lib ${view_name}_$side $side $check_steps \
    $output_steps $slew_bounds $output_slews]
  puts "View ${view_name}_$side: [dict get $counts checks] derated checks, [dict get $counts arcs] clock-to-output\
    tables, slew limits on [dict get $counts limits] inputs, [dict get $counts slews] transition tables\
    raised to the output's slew, supplies as power pins"
}
dict for {port clocks} $output_steps {
  dict for {clock edges} $clocks {
    dict for {edge sides} $edges {
      puts [format "Arc step %s from %s %s: min %+.2f ps, max %+.2f ps" $port $clock $edge \
        [dict get $sides min] [dict get $sides max]]
    }
  }
}
file delete $raw

# ABSTRACT
# One per lane, from any corner. Every layer that the lane uses is covered, so the top routes over it
# only on M6 and M7.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/arf_lane.lef
}
