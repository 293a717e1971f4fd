include = "signoff/arf_lane.limits.toml"
design = "designs/arf_lane_eco1.json"

# Functional ECO 1 on release 1.1's signed-off lane. The synthesised netlist is the patched RTL's, through
# the lane's own synthesis settings.
[files]
synth = "build/eco1/arf_lane/results/asap7/arf_lane/base/1_2_yosys.v"
odb = "build/eco1/arf_lane/results/asap7/arf_lane/eco1/6_final.odb"
gds = "build/eco1/arf_lane/results/asap7/arf_lane/eco1/6_final.gds"

# FROZEN
# Release 1.1's lane is the start. Ports, pins, outline, clock tree and placement stay. The patch replaces the
# NAND2 of action bit 15 by a NAND3, and each of the three new cells takes the site of a decap cell.
[frozen]
start = "build/arf_lane/results/asap7/arf_lane/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_verdict/_2942_"]
reason = "u_verdict/_2942_ (NAND2 of action bit 15) is replaced by eco1_drop (NAND3), which adds the flagged-reflector input"

# ECO targets, set from the patch before it ran: three new cells and one removed, three decap sites and the
# NAND2's site filled again with at most two fillers each, and the ten nets at the patched pins with up to 30
# neighbours that the detailed router may move to clear its markers.
[[goal]]
figure = "cells_added"
max = 11

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

[[mode]]
name = "func"
sdc = ["flow/constraints/arf_lane_func.sdc", "flow/constraints/arf_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/arf_lane_shift.sdc"]

# Budgets outside the lane, counted from the mean register clock arrival.
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "vd_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "map_active*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "epoch_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "alarm_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for SDFH after floorplan and stitched into four chains after global placement"

[[allow]]
what = "unread_input"
names = ["rx_tuser[95]", "rx_tuser[94]", "rx_tuser[93]", "rx_tuser[92]", "rx_tuser[91]", "rx_tuser[90]", "rx_tuser[89]"]
reason = "tuser bits 95 to 89 are reserved by the parser and carry nothing"
