source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)

# The flow's own step reroutes incrementally after each repair and after power recovery, and stops on any
# overflow that is left. Two gcells at the lanes' spine-side edge (y = 107.7 um), where the lane abstract
# leaves no horizontal capacity, keep one map wire each over, so the top routes once with that remainder
# allowed and the detailed router takes it. Repair happened after the tree.
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 30 \
  -congestion_report_iter_step 5 -verbose -allow_congestion
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# H-TREE GUIDES
source $::env(POST_GLOBAL_ROUTE_TCL)

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
