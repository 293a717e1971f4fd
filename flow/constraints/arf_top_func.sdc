# CLOCKS
create_clock -name core_clk -period 833.3 [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# TEST CONTROLS
# The flow leaves scan_en and test_mode free, so that the shift paths get hold repair.
if {![info exists ::env(SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en] ;# functional mode, scan enable off
  set_case_analysis 0 [get_ports test_mode] ;# functional mode, reset synchroniser in use
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs sit inside the lanes and have a typical view only, so this binds in flat timing alone.
if {[llength [get_lib_cells -quiet */fakeram_256x64]]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# STREAM AND VERDICT PORTS
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 330 [get_ports rx*]
set_input_delay {*}$core_outside -min 0 [get_ports rx*]
set_output_delay {*}$core_outside -max 375 [get_ports vd*]
set_output_delay {*}$core_outside -min 0 [get_ports vd*]

# AHB-LITE PORTS
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set hclk_outside [at_mean_arrival hclk]
set_input_delay {*}$hclk_outside -max 1000 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# CORE RESET
# core_rst_n is asynchronous and enters through the spine's reset synchroniser. Bound its wire to one core
# period and skip hold, which the synchroniser makes meaningless.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports core_rst_n]
if {![info exists ::env(SCAN_FREE)]} {
  set_false_path -hold -from [get_ports core_rst_n]
}

# CLOCK CROSSINGS
# The bridge holds address, data and direction stable while its request is high, and the request needs at least
# one destination cycle in its synchroniser. Bound every crossing to one destination period so that the payload
# always lands first, and skip hold between the unrelated clocks.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]

# In shift one scan clock drives both trees, and every crossing must hold with both edges together. The flow has
# no shift scene, so it keeps these hold checks. OpenSTA finds no common period between the two clocks and aligns
# their edges at zero, as shift does, and the flow's hold repair then covers the crossings for shift.
if {![info exists ::env(SCAN_FREE)]} {
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
}

# ahb_hresetn reaches the core side only through its synchroniser. The crossing bound above would count the
# bus's 1000 ps outside the block against one core period and can never be met, so this port gets its own bound
# of one fabric period from the bus's launch. The core side then sees the fabric reset at most one fabric cycle
# plus its two synchroniser stages after the bus asserts it, within the 8 fabric cycles of minimum reset length.
set_max_delay 2000 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk]

# SCAN PORTS
# Scan data moves only in shift mode. The scan ports take zero delay on the clock of their chain, so that they
# are clocked, and every path through them is false in this mode.
if {![info exists ::env(SCAN_FREE)]} {
  set_input_delay 0 -clock core_clk [get_ports scan_in* -filter "name != scan_in\[18\]"]
  set_input_delay 0 -clock hclk [get_ports {scan_in[18]}]
  set_false_path -from [get_ports scan_in*]
  set_output_delay 0 -clock core_clk [get_ports scan_out* -filter "name != scan_out\[18\]"]
  set_output_delay 0 -clock hclk [get_ports {scan_out[18]}]
  set_false_path -to [get_ports scan_out*]
}

# SHIFT PORTS IN THE FLOW
# In shift the tester drives the scan inputs and the core reset and reads the scan outputs with no delay after the
# mean clock arrival (arf_top_shift.sdc). The flow has no shift scene, so it times these ports the same way on their
# own clock, and its hold repair covers the first and last flop of each chain and the reset synchroniser. The scan
# port nets are dont_touch in the tree hook, so the delay goes in after the port buffers.
if {[info exists ::env(SCAN_FREE)]} {
  set_input_delay 0 {*}[at_mean_arrival core_clk] [get_ports scan_in* -filter "name != scan_in\[18\]"]
  set_input_delay 0 {*}[at_mean_arrival hclk] [get_ports {scan_in[18]}]
  set_output_delay 0 {*}[at_mean_arrival core_clk] [get_ports scan_out* -filter "name != scan_out\[18\]"]
  set_output_delay 0 {*}[at_mean_arrival hclk] [get_ports {scan_out[18]}]
  set_input_delay -min 0 {*}[at_mean_arrival core_clk] [get_ports core_rst_n]
}
