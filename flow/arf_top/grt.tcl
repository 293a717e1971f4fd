source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)

# The flow's own step reroutes incrementally after each repair and after power recovery, and stops on any
# overflow that is left. Two gcells at the lanes' spine-side edge (y = 107.7 um), where the lane abstract
# leaves no horizontal capacity, keep one map wire each over, so the top routes once with that remainder
# allowed and the detailed router takes it.
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 30 \
  -congestion_report_iter_step 5 -verbose -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# SLEW AND SETUP ON GLOBAL-ROUTE PARASITICS
# The first clean build on the two-stage lane's views ran epoch_count[5] 111 um up the spine column behind one
# BUFx2. It read -123.6 ps here and 574 ps of slew when routed, and the ECO's resizing left -68.2 ps. The
# repairs run here as in the lane, with the stream nets held as they are, since the rebuffering stopped on
# them with RSZ-2008 during global placement. The hold cells are held through the setup repair only:
# repair_design stops with RSZ-3006 where a load that it would buffer is dont_touch.
source [file join [file dirname [info script]] stream_nets.tcl]
set held_nets [stream_nets]
set held_cells [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match hold* [lindex [split [$inst getName] /] end]] ? $inst : [continue]}
}]
foreach net $held_nets {
  $net setDoNotTouch 1
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
repair_design_helper
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_setup.rpt
foreach object [concat $held_nets $held_cells] {
  $object setDoNotTouch 0
}
estimate_parasitics -global_routing
report_worst_slack -max

# HOLD ON GLOBAL-ROUTE PARASITICS
# The routed top read up to 14 ps less hold than the tree step's placement estimate, on scan links between
# clock branches. Hold is repaired again on global-route parasitics, with the SDC's derates and uncertainty and
# scan enable free, so that shift paths count too, and the detailed router sees every delay cell from its
# first pass. The margin covers what routing lost against this estimate.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(GRT_HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# H-TREE GUIDES
source $::env(POST_GLOBAL_ROUTE_TCL)

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
