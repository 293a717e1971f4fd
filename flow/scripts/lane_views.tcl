set results $::env(LANE_RESULTS)
set views $::env(LANE_VIEWS)
set corner $::env(VIEW_CORNER)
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
# into every arc. The top times its own drivers. Scan enable stays free, so the view keeps the shift arcs.
set file [open $::env(LANE_SDC)]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set ::clock_tree_built 1
eval $text
set_clock_latency -source 0 [all_clocks]

# PORT SLEWS
# The view's checks are scalars. Setup is written at the worst slew that the top may present on each
# interface (the first pattern that a port matches), and hold at an ideal edge, where the lane's input stages are fastest. Each input also carries
# that slew as its max_transition, so that the top repairs its nets to it. With ideal edges and no limit,
# map_active's setup came out 17 ps short of flat timing, and the far lanes' map pins saw up to 529 ps.
set data_inputs [lmap port [get_ports -filter "direction == input" *] {get_full_name $port}]
set data_inputs [lsearch -all -inline -not -exact $data_inputs core_clk]
set slew_bounds {map_active* 250 rx_tvalid 120 rx_* 50 cfg_* 100 epoch_* 250 rst_n 200 scan_* 250}
proc slow_edges {bounds} {
  foreach {slew pattern} [lreverse $bounds] {
    set_input_transition $slew [get_ports $pattern]
  }
}
proc fast_edges {inputs} {
  set_input_transition 0 [get_ports $inputs]
}
slow_edges $slew_bounds
set_input_transition 25 [get_ports core_clk]

# TIMING MODEL
report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name $view_name -cell_name arf_lane $views/$view_name.lib

# DERATES AND EDGES ON THE CHECKS
# write_timing_model sets the SDC's derates aside, so its checks are nominal, while sign-off and flat timing
# derate the lane's data paths and its clock tree. Each input's setup takes the difference between its derated
# and nominal margins, and each hold the difference between its derated margin at an ideal edge and the nominal
# one that the model holds. The top derates the clock-to-output arcs itself, as it does every cell delay.
set_input_delay 0 -clock core_clk [get_ports $data_inputs]
set period [get_property [get_clocks core_clk] period]

proc input_margins {inputs side period} {
  set margins [dict create]
  foreach name $inputs {
    foreach edge {rise fall} {
      set worst ""
      foreach end [find_timing_paths -${edge}_from [get_ports $name] -path_delay $side -group_path_count 1] {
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

set derated [dict create max [input_margins $data_inputs max $period]]
fast_edges $data_inputs
dict set derated min [input_margins $data_inputs min $period]
unset_timing_derate
slow_edges $slew_bounds
set nominal [dict create max [input_margins $data_inputs max $period] min [input_margins $data_inputs min $period]]

set file [open $views/$view_name.lib]
set lines [split [read $file] \n]
close $file
set port ""
set side ""
set edge ""
set changed 0
set limited 0
set output {}
foreach line $lines {
  if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> port]} {
    set side ""
    set edge ""
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent]} {
    foreach {pattern slew} $slew_bounds {
      if {[string match $pattern $port]} {
        append line "\n${indent}max_transition : $slew;"
        incr limited
        break
      }
    }
  } elseif {[regexp {timing_type : (\w+);} $line -> kind]} {
    set side [expr {$kind eq "setup_rising" ? "max" : $kind eq "hold_rising" ? "min" : ""}]
    set edge ""
  } elseif {$side ne "" && [regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {$side ne "" && $edge ne "" && [regexp {^(\s*)values\("([^"]+)"\)(.*)$} $line -> indent values rest]} {
    if {![dict exists $derated $side $port $edge] || ![dict exists $nominal $side $port $edge]} {
      error "no $side path from $port ($edge) to measure its derate"
    }
    set step [expr {[dict get $derated $side $port $edge] - [dict get $nominal $side $port $edge]}]
    set values [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $step}]}] ,]
    set line "${indent}values(\"$values\")$rest"
    incr changed
  }
  lappend output $line
}
set file [open $views/$view_name.lib w]
puts -nonewline $file [join $output \n]
close $file
puts "Derated checks: $changed tables in $view_name, slew limits on $limited inputs"

# ABSTRACT
# One per lane, from any corner. Every layer that the lane uses is covered, so the top routes over it
# only on M6 and M7.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/arf_lane.lef
}
