# CORE CLOCK
create_clock -name core_clk -period 833.3 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays and checks get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Inputs take a minimum delay of -35 ps, so that the lane's own hold repair holds the margin that the top's
# derated clock paths and hold uncertainty need on these links.
set early_margin -35

# STREAM INGRESS
# With the spine balanced to the lanes, flat timing put the stream's earliest data at the lanes' first cells
# 6 to 7 ps after the lane's mean register arrival at FF. The -15 ps leaves 20 ps for the spine's balance,
# its share of the skew budget. The flat timing across both levels checks the real paths.
set stream_early_margin -15
set_input_delay {*}$outside -max 400 [get_ports {rx_tvalid rx_tlast rx_tdata* rx_tuser*}]
set_input_delay {*}$outside -min $stream_early_margin [get_ports {rx_tvalid rx_tlast rx_tdata* rx_tuser*}]

# VERDICT
set_output_delay {*}$outside -max 445 [get_ports {vd_valid vd_data*}]
set_output_delay {*}$outside -min 0 [get_ports {vd_valid vd_data*}]

# MITIGATION MAP
# The lookup's first stage leaves about 185 ps at SS between the pins and the group registers, which sit
# about 40 ps ahead of the mean arrival, so 500 ps outside leaves some 60 ps for hold delay inside. The map
# has no early margin: with -35 ps the lane's hold repair put up to three delay cells on a pin and the view
# asked for 303 ps of setup, while the spine's gated map branch launches after the lanes' mean at SS and
# within 15 ps of it at FF. The top closes hold on this link.
set_input_delay {*}$outside -max 500 [get_ports map_active*]
set_input_delay {*}$outside -min 0 [get_ports map_active*]

# SPINE LINKS
set spine_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* epoch_count* rst_n}]
set spine_outputs [get_ports {cfg_rvalid cfg_rdata* alarm_valid alarm_dst*}]
set_input_delay {*}$outside -max 400 $spine_inputs
set_input_delay {*}$outside -min $early_margin $spine_inputs
set_output_delay {*}$outside -max 400 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# SCAN
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
