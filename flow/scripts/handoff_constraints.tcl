# SLOW AND FAST CORNERS
# Both corners are loaded, so that each port budget refers to the register nearest the mean arrival at both.
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $file
  }
}

# ROUTED DATABASE
source [file dirname [info script]]/handoff_parasitics.tcl
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_parasitics $::env(HANDOFF_SPEF_$corner) -corner $corner
}

# MODE CONSTRAINTS
set ::clock_tree_built 1
foreach file $::env(HANDOFF_SDC) {
  source $file
}

# RESOLVED BUDGETS
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $corners {
    puts [format "Mean register arrival %s %s: %.1f ps" $name $corner [mean_clock_arrival $name $corner]]
  }
}
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_OUT)
