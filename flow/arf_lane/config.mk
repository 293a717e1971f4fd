export PLATFORM        = asap7
export DESIGN_NAME     = arf_lane
export DESIGN_NICKNAME = arf_lane

FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# SOURCES
LANE_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/designs/arf_lane.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(LANE_FILES))
export SDC_FILE       = $(PROJECT_DIR)/flow/constraints/arf_lane.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flip-flops and clock buffers are LVT.
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# FLOORPLAN
export DIE_AREA  = 0 0 108.432 111.24
export CORE_AREA = 0.216 0.27 108.216 110.97
# The outer column holds the window, the comparators and the stream's hold buffers, about 2,300 um2 after the
# tree, against 1,400 um2 for the spine-side column. At 27.9 um it overflowed into the band between the source
# channel mouths and global routing stalled at 474 edges. At 32.0 um both columns are near 65%.
export LANE_OUTER_COLUMN = 32.022
export LANE_PIN_CHANNEL  = 10.0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_macros.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/lane_pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_TAPCELL_TCL    = $(FLOW_SCRIPTS)/lane_channels.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/lane_pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M5

# SCAN
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = core_clk:scan_in[0]:scan_out[0] \
                     core_clk:scan_in[1]:scan_out[1] \
                     core_clk:scan_in[2]:scan_out[2] \
                     core_clk:scan_in[3]:scan_out[3]

# PLACEMENT
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl

# CLOCK TREE
# The tree runs on M4 and M5. Timing repair waits until the SDC has been read again with the tree built.
# BUFx12f and BUFx16f with clusters of 30 gave 40 ps less insertion at SS than the stock BUFx24 tree.
# With the wider outer column, a cluster diameter of 40 or 50 um put a leaf buffer on the north edge above an
# SRAM, out of reach of legalisation (DPL-0036), so clusters are held to 25 um.
export MIN_CLK_ROUTING_LAYER  = M4
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/lane_pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/lane_post_cts.tcl
export LANE_SDC               = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx12f_ASAP7_75t_L \
                  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 25

# TIMING REPAIR
# Hold inside the lane reads 4 to 6 ps worse in flat timing than alone, so the lane keeps 12 ps.
export HOLD_SLACK_MARGIN  = 12
export SETUP_SLACK_MARGIN = 5

# ROUTING
# Global routing leaves about 150 edges over by one track at the source banks' pin channels, where their read
# data meets the band, and no further iteration removes them. flow/scripts/lane_grt.tcl routes with that
# remainder allowed, and the detailed router takes it.
