include = "signoff/arf_lane.limits.toml"
design = "designs/arf_lane.json"

[files]
synth = "build/arf_lane/results/asap7/arf_lane/base/1_2_yosys.v"
odb = "build/arf_lane/results/asap7/arf_lane/eco/6_final.odb"
gds = "build/arf_lane/results/asap7/arf_lane/eco/6_final.gds"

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
