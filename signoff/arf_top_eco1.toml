include = "signoff/arf_top.limits.toml"
design = "designs/arf_top_eco1.json"

# Release 1.1's top with the lane of functional ECO 1 as its macro. The top's own cells, wires and netlist are
# release 1.1's, and only its GDS is merged again with the new lane.
[vars]
top = "build/arf_top/results/asap7/arf_top/base"
top_final = "build/eco1/arf_top/results/asap7/arf_top/eco"
lane = "build/eco1/arf_lane/results/asap7/arf_lane/eco1"
views = "build/eco1/arf_lane/views"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top_final/6_final.odb"
gds = "$top_final/6_final.gds"

# FROZEN
# The start is release 1.1's signed-off top. Nothing of the top's own is expected to change.
[frozen]
start = "build/arf_top/results/asap7/arf_top/eco/6_final.odb"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline", "base_layers"]

# ECO targets, set before the stage ran: the lane's pins are unchanged and the change sits behind its verdict
# registers, so the top keeps every cell and wire.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[mode]]
name = "func"
sdc = ["flow/constraints/arf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/arf_top_shift.sdc"]

# CORNERS
# Each lane view holds one clock-to-output table per arc, which serves one side of the analysis: the max
# view follows the latest paths and the min view the earliest (flow/scripts/view_tables.tcl). Sign-off reads
# one view per corner, so the kit's three corners are joined by a copy of SS and of FF under the kit's names
# for the other RC (one set serves both on this kit). Each check then has a pessimistic view at each library
# corner: setup at SS and hold at FF on the views for them, hold at SS on the slow min view (SS_rcmin) and
# setup at FF on the fast max view (FF_rcmax).
[[corner]]
name = "SS"

[[corner]]
name = "SS_rcmin"
role = "slow"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[corner]]
name = "FF_rcmax"
role = "fast"

[[macro]]
name = "arf_lane"
lef = "$views/arf_lane.lef"
gds = "$lane/6_final.gds"
lib = { SS = "$views/arf_lane_slow_max.lib", SS_rcmin = "$views/arf_lane_slow_min.lib", TT = "$views/arf_lane_typ_max.lib", FF = "$views/arf_lane_fast_min.lib", FF_rcmax = "$views/arf_lane_fast_max.lib" }
report = "build/signoff/arf_lane_eco1/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "spine flops are swapped for SDFH after floorplan and stitched into two core chains and one fabric chain after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave keeps one transfer outstanding, so SEQ and NONSEQ are treated alike and only htrans[1] is read"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "asynchronous core reset pin, released through the two-flop synchroniser in the spine's reset controller"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_hresetn"]
to = ["u_spine.u_bridge_core.u_fabric_reset_sync*"]
reason = "the fabric reset reaches the core side of the bridge only through its own synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_reset_ctrl.rst_n*"]
reason = "the core reset reaches the fabric side of the bridge only through its own synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_bridge_fabric.bridge_req*", "u_spine.u_bridge_core.bridge_ack*"]
reason = "four-phase request and acknowledge of the register bridge, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_bridge_fabric.bridge_address*", "u_spine.u_bridge_fabric.bridge_write*"]
reason = "address, direction and write data load only while request and synchronised acknowledge are low, and hold while the request is high"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_bridge_core.bridge_read_data*"]
reason = "read data never loads while the acknowledge is high, and the fabric side takes it only after the synchronised acknowledge"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "lane scan inputs carry data only in shift mode, where scan_clk clocks the whole design"

# POWER
# Feed points stand for the chip grid above this block, which reaches every M9 strap once every 40 um.
[power]
sources.VDD = [
  ["M9", 6.432, 8.520], ["M9", 6.432, 48.520], ["M9", 6.432, 88.520], ["M9", 6.432, 128.520], ["M9", 6.432, 168.520], ["M9", 6.432, 208.520], ["M9", 6.432, 248.520],
  ["M9", 14.432, 8.520], ["M9", 14.432, 48.520], ["M9", 14.432, 88.520], ["M9", 14.432, 128.520], ["M9", 14.432, 168.520], ["M9", 14.432, 208.520], ["M9", 14.432, 248.520],
  ["M9", 22.432, 8.520], ["M9", 22.432, 48.520], ["M9", 22.432, 88.520], ["M9", 22.432, 128.520], ["M9", 22.432, 168.520], ["M9", 22.432, 208.520], ["M9", 22.432, 248.520],
  ["M9", 30.432, 8.520], ["M9", 30.432, 48.520], ["M9", 30.432, 88.520], ["M9", 30.432, 128.520], ["M9", 30.432, 168.520], ["M9", 30.432, 208.520], ["M9", 30.432, 248.520],
  ["M9", 38.432, 8.520], ["M9", 38.432, 48.520], ["M9", 38.432, 88.520], ["M9", 38.432, 128.520], ["M9", 38.432, 168.520], ["M9", 38.432, 208.520], ["M9", 38.432, 248.520],
  ["M9", 46.432, 8.520], ["M9", 46.432, 48.520], ["M9", 46.432, 88.520], ["M9", 46.432, 128.520], ["M9", 46.432, 168.520], ["M9", 46.432, 208.520], ["M9", 46.432, 248.520],
  ["M9", 54.432, 8.520], ["M9", 54.432, 48.520], ["M9", 54.432, 88.520], ["M9", 54.432, 128.520], ["M9", 54.432, 168.520], ["M9", 54.432, 208.520], ["M9", 54.432, 248.520],
  ["M9", 62.432, 8.520], ["M9", 62.432, 48.520], ["M9", 62.432, 88.520], ["M9", 62.432, 128.520], ["M9", 62.432, 168.520], ["M9", 62.432, 208.520], ["M9", 62.432, 248.520],
  ["M9", 70.432, 8.520], ["M9", 70.432, 48.520], ["M9", 70.432, 88.520], ["M9", 70.432, 128.520], ["M9", 70.432, 168.520], ["M9", 70.432, 208.520], ["M9", 70.432, 248.520],
  ["M9", 78.432, 8.520], ["M9", 78.432, 48.520], ["M9", 78.432, 88.520], ["M9", 78.432, 128.520], ["M9", 78.432, 168.520], ["M9", 78.432, 208.520], ["M9", 78.432, 248.520],
  ["M9", 86.432, 8.520], ["M9", 86.432, 48.520], ["M9", 86.432, 88.520], ["M9", 86.432, 128.520], ["M9", 86.432, 168.520], ["M9", 86.432, 208.520], ["M9", 86.432, 248.520],
  ["M9", 94.432, 8.520], ["M9", 94.432, 48.520], ["M9", 94.432, 88.520], ["M9", 94.432, 128.520], ["M9", 94.432, 168.520], ["M9", 94.432, 208.520], ["M9", 94.432, 248.520],
  ["M9", 102.432, 8.520], ["M9", 102.432, 48.520], ["M9", 102.432, 88.520], ["M9", 102.432, 128.520], ["M9", 102.432, 168.520], ["M9", 102.432, 208.520], ["M9", 102.432, 248.520],
  ["M9", 110.432, 8.520], ["M9", 110.432, 48.520], ["M9", 110.432, 88.520], ["M9", 110.432, 128.520], ["M9", 110.432, 168.520], ["M9", 110.432, 208.520], ["M9", 110.432, 248.520],
  ["M9", 118.432, 8.520], ["M9", 118.432, 48.520], ["M9", 118.432, 88.520], ["M9", 118.432, 128.520], ["M9", 118.432, 168.520], ["M9", 118.432, 208.520], ["M9", 118.432, 248.520],
  ["M9", 126.432, 8.520], ["M9", 126.432, 48.520], ["M9", 126.432, 88.520], ["M9", 126.432, 128.520], ["M9", 126.432, 168.520], ["M9", 126.432, 208.520], ["M9", 126.432, 248.520],
  ["M9", 134.432, 8.520], ["M9", 134.432, 48.520], ["M9", 134.432, 88.520], ["M9", 134.432, 128.520], ["M9", 134.432, 168.520], ["M9", 134.432, 208.520], ["M9", 134.432, 248.520],
  ["M9", 142.432, 8.520], ["M9", 142.432, 48.520], ["M9", 142.432, 88.520], ["M9", 142.432, 128.520], ["M9", 142.432, 168.520], ["M9", 142.432, 208.520], ["M9", 142.432, 248.520],
  ["M9", 150.432, 8.520], ["M9", 150.432, 48.520], ["M9", 150.432, 88.520], ["M9", 150.432, 128.520], ["M9", 150.432, 168.520], ["M9", 150.432, 208.520], ["M9", 150.432, 248.520],
  ["M9", 158.432, 8.520], ["M9", 158.432, 48.520], ["M9", 158.432, 88.520], ["M9", 158.432, 128.520], ["M9", 158.432, 168.520], ["M9", 158.432, 208.520], ["M9", 158.432, 248.520],
  ["M9", 166.432, 8.520], ["M9", 166.432, 48.520], ["M9", 166.432, 88.520], ["M9", 166.432, 128.520], ["M9", 166.432, 168.520], ["M9", 166.432, 208.520], ["M9", 166.432, 248.520],
  ["M9", 174.432, 8.520], ["M9", 174.432, 48.520], ["M9", 174.432, 88.520], ["M9", 174.432, 128.520], ["M9", 174.432, 168.520], ["M9", 174.432, 208.520], ["M9", 174.432, 248.520],
  ["M9", 182.432, 8.520], ["M9", 182.432, 48.520], ["M9", 182.432, 88.520], ["M9", 182.432, 128.520], ["M9", 182.432, 168.520], ["M9", 182.432, 208.520], ["M9", 182.432, 248.520],
  ["M9", 190.432, 8.520], ["M9", 190.432, 48.520], ["M9", 190.432, 88.520], ["M9", 190.432, 128.520], ["M9", 190.432, 168.520], ["M9", 190.432, 208.520], ["M9", 190.432, 248.520],
  ["M9", 198.432, 8.520], ["M9", 198.432, 48.520], ["M9", 198.432, 88.520], ["M9", 198.432, 128.520], ["M9", 198.432, 168.520], ["M9", 198.432, 208.520], ["M9", 198.432, 248.520],
  ["M9", 206.432, 8.520], ["M9", 206.432, 48.520], ["M9", 206.432, 88.520], ["M9", 206.432, 128.520], ["M9", 206.432, 168.520], ["M9", 206.432, 208.520], ["M9", 206.432, 248.520],
  ["M9", 214.432, 8.520], ["M9", 214.432, 48.520], ["M9", 214.432, 88.520], ["M9", 214.432, 128.520], ["M9", 214.432, 168.520], ["M9", 214.432, 208.520], ["M9", 214.432, 248.520],
  ["M9", 222.432, 8.520], ["M9", 222.432, 48.520], ["M9", 222.432, 88.520], ["M9", 222.432, 128.520], ["M9", 222.432, 168.520], ["M9", 222.432, 208.520], ["M9", 222.432, 248.520],
  ["M9", 230.432, 8.520], ["M9", 230.432, 48.520], ["M9", 230.432, 88.520], ["M9", 230.432, 128.520], ["M9", 230.432, 168.520], ["M9", 230.432, 208.520], ["M9", 230.432, 248.520],
  ["M9", 238.432, 8.520], ["M9", 238.432, 48.520], ["M9", 238.432, 88.520], ["M9", 238.432, 128.520], ["M9", 238.432, 168.520], ["M9", 238.432, 208.520], ["M9", 238.432, 248.520],
  ["M9", 246.432, 8.520], ["M9", 246.432, 48.520], ["M9", 246.432, 88.520], ["M9", 246.432, 128.520], ["M9", 246.432, 168.520], ["M9", 246.432, 208.520], ["M9", 246.432, 248.520],
  ["M9", 254.432, 8.520], ["M9", 254.432, 48.520], ["M9", 254.432, 88.520], ["M9", 254.432, 128.520], ["M9", 254.432, 168.520], ["M9", 254.432, 208.520], ["M9", 254.432, 248.520],
]
sources.VSS = [
  ["M9", 2.432, 8.520], ["M9", 2.432, 48.520], ["M9", 2.432, 88.520], ["M9", 2.432, 128.520], ["M9", 2.432, 168.520], ["M9", 2.432, 208.520], ["M9", 2.432, 248.520],
  ["M9", 10.432, 8.520], ["M9", 10.432, 48.520], ["M9", 10.432, 88.520], ["M9", 10.432, 128.520], ["M9", 10.432, 168.520], ["M9", 10.432, 208.520], ["M9", 10.432, 248.520],
  ["M9", 18.432, 8.520], ["M9", 18.432, 48.520], ["M9", 18.432, 88.520], ["M9", 18.432, 128.520], ["M9", 18.432, 168.520], ["M9", 18.432, 208.520], ["M9", 18.432, 248.520],
  ["M9", 26.432, 8.520], ["M9", 26.432, 48.520], ["M9", 26.432, 88.520], ["M9", 26.432, 128.520], ["M9", 26.432, 168.520], ["M9", 26.432, 208.520], ["M9", 26.432, 248.520],
  ["M9", 34.432, 8.520], ["M9", 34.432, 48.520], ["M9", 34.432, 88.520], ["M9", 34.432, 128.520], ["M9", 34.432, 168.520], ["M9", 34.432, 208.520], ["M9", 34.432, 248.520],
  ["M9", 42.432, 8.520], ["M9", 42.432, 48.520], ["M9", 42.432, 88.520], ["M9", 42.432, 128.520], ["M9", 42.432, 168.520], ["M9", 42.432, 208.520], ["M9", 42.432, 248.520],
  ["M9", 50.432, 8.520], ["M9", 50.432, 48.520], ["M9", 50.432, 88.520], ["M9", 50.432, 128.520], ["M9", 50.432, 168.520], ["M9", 50.432, 208.520], ["M9", 50.432, 248.520],
  ["M9", 58.432, 8.520], ["M9", 58.432, 48.520], ["M9", 58.432, 88.520], ["M9", 58.432, 128.520], ["M9", 58.432, 168.520], ["M9", 58.432, 208.520], ["M9", 58.432, 248.520],
  ["M9", 66.432, 8.520], ["M9", 66.432, 48.520], ["M9", 66.432, 88.520], ["M9", 66.432, 128.520], ["M9", 66.432, 168.520], ["M9", 66.432, 208.520], ["M9", 66.432, 248.520],
  ["M9", 74.432, 8.520], ["M9", 74.432, 48.520], ["M9", 74.432, 88.520], ["M9", 74.432, 128.520], ["M9", 74.432, 168.520], ["M9", 74.432, 208.520], ["M9", 74.432, 248.520],
  ["M9", 82.432, 8.520], ["M9", 82.432, 48.520], ["M9", 82.432, 88.520], ["M9", 82.432, 128.520], ["M9", 82.432, 168.520], ["M9", 82.432, 208.520], ["M9", 82.432, 248.520],
  ["M9", 90.432, 8.520], ["M9", 90.432, 48.520], ["M9", 90.432, 88.520], ["M9", 90.432, 128.520], ["M9", 90.432, 168.520], ["M9", 90.432, 208.520], ["M9", 90.432, 248.520],
  ["M9", 98.432, 8.520], ["M9", 98.432, 48.520], ["M9", 98.432, 88.520], ["M9", 98.432, 128.520], ["M9", 98.432, 168.520], ["M9", 98.432, 208.520], ["M9", 98.432, 248.520],
  ["M9", 106.432, 8.520], ["M9", 106.432, 48.520], ["M9", 106.432, 88.520], ["M9", 106.432, 128.520], ["M9", 106.432, 168.520], ["M9", 106.432, 208.520], ["M9", 106.432, 248.520],
  ["M9", 114.432, 8.520], ["M9", 114.432, 48.520], ["M9", 114.432, 88.520], ["M9", 114.432, 128.520], ["M9", 114.432, 168.520], ["M9", 114.432, 208.520], ["M9", 114.432, 248.520],
  ["M9", 122.432, 8.520], ["M9", 122.432, 48.520], ["M9", 122.432, 88.520], ["M9", 122.432, 128.520], ["M9", 122.432, 168.520], ["M9", 122.432, 208.520], ["M9", 122.432, 248.520],
  ["M9", 130.432, 8.520], ["M9", 130.432, 48.520], ["M9", 130.432, 88.520], ["M9", 130.432, 128.520], ["M9", 130.432, 168.520], ["M9", 130.432, 208.520], ["M9", 130.432, 248.520],
  ["M9", 138.432, 8.520], ["M9", 138.432, 48.520], ["M9", 138.432, 88.520], ["M9", 138.432, 128.520], ["M9", 138.432, 168.520], ["M9", 138.432, 208.520], ["M9", 138.432, 248.520],
  ["M9", 146.432, 8.520], ["M9", 146.432, 48.520], ["M9", 146.432, 88.520], ["M9", 146.432, 128.520], ["M9", 146.432, 168.520], ["M9", 146.432, 208.520], ["M9", 146.432, 248.520],
  ["M9", 154.432, 8.520], ["M9", 154.432, 48.520], ["M9", 154.432, 88.520], ["M9", 154.432, 128.520], ["M9", 154.432, 168.520], ["M9", 154.432, 208.520], ["M9", 154.432, 248.520],
  ["M9", 162.432, 8.520], ["M9", 162.432, 48.520], ["M9", 162.432, 88.520], ["M9", 162.432, 128.520], ["M9", 162.432, 168.520], ["M9", 162.432, 208.520], ["M9", 162.432, 248.520],
  ["M9", 170.432, 8.520], ["M9", 170.432, 48.520], ["M9", 170.432, 88.520], ["M9", 170.432, 128.520], ["M9", 170.432, 168.520], ["M9", 170.432, 208.520], ["M9", 170.432, 248.520],
  ["M9", 178.432, 8.520], ["M9", 178.432, 48.520], ["M9", 178.432, 88.520], ["M9", 178.432, 128.520], ["M9", 178.432, 168.520], ["M9", 178.432, 208.520], ["M9", 178.432, 248.520],
  ["M9", 186.432, 8.520], ["M9", 186.432, 48.520], ["M9", 186.432, 88.520], ["M9", 186.432, 128.520], ["M9", 186.432, 168.520], ["M9", 186.432, 208.520], ["M9", 186.432, 248.520],
  ["M9", 194.432, 8.520], ["M9", 194.432, 48.520], ["M9", 194.432, 88.520], ["M9", 194.432, 128.520], ["M9", 194.432, 168.520], ["M9", 194.432, 208.520], ["M9", 194.432, 248.520],
  ["M9", 202.432, 8.520], ["M9", 202.432, 48.520], ["M9", 202.432, 88.520], ["M9", 202.432, 128.520], ["M9", 202.432, 168.520], ["M9", 202.432, 208.520], ["M9", 202.432, 248.520],
  ["M9", 210.432, 8.520], ["M9", 210.432, 48.520], ["M9", 210.432, 88.520], ["M9", 210.432, 128.520], ["M9", 210.432, 168.520], ["M9", 210.432, 208.520], ["M9", 210.432, 248.520],
  ["M9", 218.432, 8.520], ["M9", 218.432, 48.520], ["M9", 218.432, 88.520], ["M9", 218.432, 128.520], ["M9", 218.432, 168.520], ["M9", 218.432, 208.520], ["M9", 218.432, 248.520],
  ["M9", 226.432, 8.520], ["M9", 226.432, 48.520], ["M9", 226.432, 88.520], ["M9", 226.432, 128.520], ["M9", 226.432, 168.520], ["M9", 226.432, 208.520], ["M9", 226.432, 248.520],
  ["M9", 234.432, 8.520], ["M9", 234.432, 48.520], ["M9", 234.432, 88.520], ["M9", 234.432, 128.520], ["M9", 234.432, 168.520], ["M9", 234.432, 208.520], ["M9", 234.432, 248.520],
  ["M9", 242.432, 8.520], ["M9", 242.432, 48.520], ["M9", 242.432, 88.520], ["M9", 242.432, 128.520], ["M9", 242.432, 168.520], ["M9", 242.432, 208.520], ["M9", 242.432, 248.520],
  ["M9", 250.432, 8.520], ["M9", 250.432, 48.520], ["M9", 250.432, 88.520], ["M9", 250.432, 128.520], ["M9", 250.432, 168.520], ["M9", 250.432, 208.520], ["M9", 250.432, 248.520],
]
