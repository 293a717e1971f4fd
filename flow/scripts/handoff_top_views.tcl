set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)

# LIBERTY OF ONE CORNER
# The lane comes in as its own view of this corner.
foreach file $::env(HANDOFF_LIBERTY) {
  read_liberty $file
}

# ROUTED TOP
source [file dirname [info script]]/handoff_parasitics.tcl
read_db $::env(HANDOFF_DB)
read_parasitics $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The functional SDC without its port driving cells, which write_timing_model would fold into every arc.
# Scan enable and test mode stay free, so the view keeps the shift arcs as the lane's does.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set ::env(SCAN_FREE) 1
set ::clock_tree_built 1
eval $text
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name arf_top_$corner -cell_name arf_top $views/arf_top_$corner.lib

# ABSTRACT
# Every layer that the top uses is covered, so the chip reaches it only at its pins.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/arf_top.lef
}
