set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M4 M5}

# CLOCK TREE
source [file join [file dirname [info script]] lane_clock_leaves.tcl]
source [file join [file dirname [info script]] lane_clock_balance.tcl]
source [file join [file dirname [info script]] lane_sram_clock.tcl]

# CONSTRAINTS WITH THE TREE
# Port budgets move to the mean register arrival once the tree is built.
set ::clock_tree_built 1
source $::env(LANE_SDC)
estimate_parasitics -placement

# TIMING REPAIR
# Hold is repaired here, on the placement estimate, and not again at global route. On arf_lane_route_3 the
# placement estimate put the registers' mean clock arrival within 7 ps of the extracted layout at SS, while
# the global-route estimate put it 95 ps early and added up to seven more buffers a stream input.
repair_timing_helper -setup

# A scan port's net ends on its dont_touch port buffer, and hold repair stops on such a net (RSZ-3009), so the
# port nets are left alone too. Their hold delay goes after the buffer.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^scan_(in|out)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# The HB delay cells give more delay for their area than BUFx2 and take one cell where two buffers would.
# The platform's *xp* pattern bars them, so they are freed for hold repair alone.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# SUPPLY PINS
# Tree, repair and hold buffers come without supply connections.
global_connect
