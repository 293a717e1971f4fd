source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)

# The flow's own step reroutes incrementally after its repairs and stops on any overflow that is left, so
# the lane routes again in full after each repair here.
source [file join [file dirname [info script]] lane_pre_grt.tcl]
set_propagated_clock [all_clocks]
pin_access
proc route_globally {} {
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 15 \
    -congestion_report_iter_step 5 -verbose -allow_congestion
  estimate_parasitics -global_routing
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
}
route_globally

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Nets that the router detours around the pin channels break the slew limit. Hold stays as the tree's
# repair left it, since this estimate reads the clock far earlier than the extracted layout does.
# The hold cells are held as they are. Setup repair here swapped one for a BUFx4 in SLVT, and its stream
# input then missed hold by 36 ps at FF on the extracted layout.
set hold_cells [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match hold* [lindex [split [$inst getName] /] end]] ? $inst : [continue]}
}]
foreach inst $hold_cells {
  $inst setDoNotTouch 1
}
repair_design_helper
repair_timing_helper -setup
foreach inst $hold_cells {
  $inst setDoNotTouch 0
}
detailed_placement
check_placement -verbose
route_globally

# SUPPLY PINS
global_connect

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
