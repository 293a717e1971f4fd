export DESIGN_NAME = arf_top
export PLATFORM = asap7

TOP_DIR = flow/arf_top

# LANE VIEWS
LANE_VIEWS ?= build/arf_lane/views
export LANE_LEF ?= $(LANE_VIEWS)/arf_lane.lef
# Each corner's main view is the one for the check that binds there: the max view at the slow corner and the
# min view at the fast one. The timing ECO also reads the other view of each corner, for the other side of
# the analysis (lane_views.tcl, timing_eco.tcl).
export LANE_SLOW_LIB ?= $(LANE_VIEWS)/arf_lane_slow_max.lib
export LANE_FAST_LIB ?= $(LANE_VIEWS)/arf_lane_fast_min.lib
export LANE_SLOW_MIN_LIB ?= $(LANE_VIEWS)/arf_lane_slow_min.lib
export LANE_FAST_MAX_LIB ?= $(LANE_VIEWS)/arf_lane_fast_max.lib
export LANE_GDS ?= build/arf_lane/results/asap7/arf_lane/eco/6_final.gds
export LANE_CLOCK ?= build/arf_top/lane_clock.txt

# The SRAM view lets synthesis treat the macro inside the lane wrappers as a black box.
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(LANE_LEF)
export ADDITIONAL_LIBS = $(LANE_SLOW_LIB) $(SRAM_LIB)

# CORNERS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_SLOW_LIB) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB) $(SRAM_LIB)

# SYNTHESIS
TOP_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/arf_top.json'))['files']))")
export VERILOG_FILES ?= $(TOP_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = arf_lane
export SYNTH_INSBUF = 0
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 833.3
export SDC_FILE = flow/constraints/arf_top_func.sdc
export SCAN_FREE = 1

# SCAN
# The spine carries two core chains and one fabric chain. Lane chains pass through the lanes untouched.
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = core_clk:scan_in[16]:scan_out[16] core_clk:scan_in[17]:scan_out[17] hclk:scan_in[18]:scan_out[18]
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl

# Each chain sweeps one clock branch at a time, and a link from one branch into another takes a delay cell
# at stitching (37 ps at FF, 100 ps at SS), since the spine's gated and free branches arrive up to 90 ps apart.
export SCAN_BRANCH_ORDER = 1
export SCAN_LINK_DELAY = HB4xp67_ASAP7_75t_R

# FLOORPLAN
# The die is frozen. Strip, spine and channel sizes are the least that the lanes may leave.
export TOP_DIE_SIZE = 258.336 257.04
export EDGE_STRIP_WIDTH = 8
export SPINE_WIDTH = 25
export SOUTH_STRIP_HEIGHT = 14
export CHANNEL_HEIGHT = 10
export CHANNEL_MAX = 12
export NORTH_STRIP_HEIGHT = 6
export LANE_HALO = 1.08
export MACRO_ROWS_HALO_X = $(LANE_HALO)
export MACRO_ROWS_HALO_Y = $(LANE_HALO)
export MACRO_PLACE_HALO = $(LANE_HALO) $(LANE_HALO)
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/blockages.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# PLACEMENT
# At a density of 0.55 the map packed into the middle of the spine at 55 to 70%. A target of 0.50 with a site
# of padding on each side spreads it along the lanes' pin edges at about 40%, which leaves M2 for pin access.
# Lower targets stretch the map's gated clock trees.
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place_pre.tcl
export STREAM_PORT_BUFFER = BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place_post.tcl

# CLOCK TREE
export HTREE_BUFFER = BUFx12f_ASAP7_75t_L
export HTREE_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export TOP_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(TOP_DIR)/htree.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export GRT_HOLD_SLACK_MARGIN = 15

# REPAIR
# Every slew over the 320 ps limit on the routed top was a map valid bit that reaches the map_active pins of all
# four lanes through 180 to 240 um of wire, where global routing had estimated three. With repairs aimed 20% under
# the limit, the routed trial still read up to 359 ps on those nets, so they aim 40% under it. The setup margin
# covers what the routed top lost against global route (27 ps on the clock gate enables, 16 ps on the bridge's read
# data).
export SLEW_MARGIN = 40
export SETUP_SLACK_MARGIN = 30

# ROUTING
# The clock range binds only clock nets that drive no register clock pin, so the H-tree's trunk and branches
# and the upper levels of the spine's trees run on M6 and M7. Nets into register clock pins take M2 to M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/htree_guides.tcl

# FINISHING
export ADDITIONAL_GDS = $(LANE_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_rc.tcl
