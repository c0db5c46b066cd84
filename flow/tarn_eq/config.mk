TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = tarn_eq
export DESIGN_NICKNAME = tarn_eq
export PLATFORM = asap7

# netlist and constraints come from outside the flow
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)

# hardened lanes and context SRAMs
export LANE_MASTER = tarn_lane
export SRAM_MASTER = fakeram_256x128
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef $(LANE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib $(LANE_LIB_SLOW)

# corners
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib \
  $(LANE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib \
  $(LANE_LIB_FAST)

# floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export DIE_ASPECT_RATIO = 1.6
export DIE_MARGIN = 2
export LANE_CHANNEL_WIDTH = 8
export SRAM_CHANNEL_WIDTH = 16
export SPINE_COLUMN_WIDTH = 25
export SRAM_PAIR_GAP = 1
export NORTH_STRIP_HEIGHT = 20
export SOUTH_STRIP_HEIGHT = 14
export CENTRE_BAND_MIN_HEIGHT = 40

# macros, keep-outs and taps
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 1
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl

# every flop takes its scan twin once the floorplan is made
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/../common/scan_swap.tcl

# power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export PDN_M7_PITCH = 10.8
export PDN_M8_M9_PITCH = 8.64
# The bumps' current spreads through the M8 and M9 straps, which carry most of
# the top's static drop: 2.0 um is the widest that the layers allow.
export PDN_M8_M9_WIDTH = 2.0

# signals up to M7, M8 and M9 for the grid alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export CLOCK_PIN_CLEARANCE = 4
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/roots.tcl
export ROOT_GUIDE_WIDTH = 12
export ROOT_FANOUT_LIMIT = 16
export PLACE_DENSITY ?= 0.70

# the top's scan chains, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export SCAN_FIRST_CHAIN = 48
export SCAN_CHAINS = 48
export SCAN_CHAIN_LIMIT = 500
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Spare cells over each region of the logic, outside the scan chains, once the
# placement's repairs have added their buffers (flow/common/place_spares.tcl,
# after the setup repair below). Kinds, pitch and reach come from the
# specification's floorplan section. Gates take the region of most of their
# neighbours, since synthesis names only registers.
export SPARE_REGIONS = front u_front.* back u_back.* broadcast u_broadcast.* \
  engine u_rls.*,u_engine_gate.* controller u_ctrl.* \
  context u_context.*,u_sram_gate.*,u_store_gate.*,u_window_gate.* \
  ports input*,output*,u_axis_rx.*,u_axis_tx.*,u_desc_fifo.*,u_config_fifo.*,u_align_fifo.*,u_report_fifo.*,u_report_gate.*
export SPARE_NET_LIMIT = 16
export SPARE_PITCH = 25
export SPARE_MIN_CELLS = 120
export SPARE_REACH = 25
export SPARE_SITE_REACH = 22
export SPARE_KINDS = flop DFFHQNx1_ASAP7_75t_R 2 flopfall DFFLQNx1_ASAP7_75t_R 1 floprst DFFASRHQNx1_ASAP7_75t_R 1 \
  inv INVx1_ASAP7_75t_R 2 buf BUFx2_ASAP7_75t_R 1 delay HB1xp67_ASAP7_75t_R 1 \
  nand NAND2x1_ASAP7_75t_R 1 nor NOR2x1_ASAP7_75t_R 1 ao21 AO21x1_ASAP7_75t_R 1 \
  ao22 AO22x1_ASAP7_75t_R 1 oa21 OA21x2_ASAP7_75t_R 1 xor XOR2x2_ASAP7_75t_R 1
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R

# setup repair on the legal placement, 20 ps (2% of the period) kept for the tree and wires
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/../common/place_spares.tcl
export SPARE_PADDING = 1

# a buffer at every input port after the setup repair, held from then on
export PORT_BUFFER_SCRIPT = $(TOP_FLOW_DIR)/port_buffers.tcl
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export PORT_BUFFER_WIDE_CELL = BUFx12f_ASAP7_75t_L
export PORT_BUFFER_SPAN = 50
# dsp_clk and mac_clk meet their root multiplexers directly, as the clock plan
# times them, and scan_mode holds one value in each mode
export PORT_BUFFER_SKIP = dsp_clk mac_clk scan_mode
export PLACE_SETUP_MARGIN = 20

# clock trunk, trees below the regional gates, then balance and repair
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/trunk.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export REPAIR_SDC_FILE = $(TOP_SDC)
export HOLD_SLACK_MARGIN = 5

# trunk cells and places
export CLOCK_GATE_MASTERS = ICG*
export REGION_GATE_MASTER = ICGx4_ASAP7_75t_L
export TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
# One trim stage from the start, beside the root multiplexer: with the leaf gates'
# branches the multiplexer drove nine buffers at the die's centre, at 350 ps of
# slew against the buffers' 320, and some 96 ps later than a buffer beside it
# would. The balance adds the stages that the insertion then needs.
export TRUNK_TRIM_STAGES ?= 1
export TRUNK_COLUMN_OFFSET = 8
export TRUNK_SPLIT_GAP = 2
export GATE_PIN_OFFSET = 2.5

# trees below the gates and the ungated tap
export CLOCK_WIRE_LAYER = M5
# The skew bound of 12 ps inside each region comes from mk/flow_top.mk. The plan's
# window of 470 to 560 ps with 5% OCV leaves some 38 ps between the earliest and
# the latest sink, and the regions' means stand up to 12 ps apart.
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Balance to the plan's nominal insertion. The estimates on placement read the top's
# trees 44 to 47 ps, and the lane branches about 64 ps, later than extraction of the
# routed layout does, so the balance aims that much higher.
export CLOCK_TARGET_INSERTION = 514
# the tree stage aims this much below, since the leaves are only padded later
export CLOCK_TREE_MARGIN = 12
export CLOCK_OCV = 0.05
export CLOCK_ESTIMATE_BIAS = 46
export CLOCK_LANE_BIAS = 18
export CLOCK_BALANCE_TOLERANCE = 6
export TRUNK_PAD_BUFFER = BUFx4f_ASAP7_75t_L
export TRUNK_PAD_LIMIT = 16

# Falling-edge registers take a branch of their own, balanced on the falling edge,
# which the kit's buffers pass about 20 ps slower than the rising one.
export CLOCK_FALLING_MASTERS = SDFL* DFFL*

# trunk wires on M5 and above
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_layers.tcl
export MIN_CLOCK_ROUTING_LAYER = M5

# Leaves of the dsp_clk tree padded up to the plan's insertion on the global routes,
# which read the ungated rising-edge registers about 29 ps, those behind the engine
# gate 21 ps and the SRAM gate 24 ps, the falling-edge registers and the lane pins
# 14 ps later than extraction of the routed layout (the means of two routed tops).
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/leaf_balance.tcl
export CLOCK_ROUTE_BIAS = 29
export CLOCK_ROUTE_GATE_BIAS = u_engine_gate.u_icg 21 u_sram_gate.u_icg 24
export CLOCK_ROUTE_FALL_BIAS = 14
export CLOCK_ROUTE_LANE_BIAS = 14
# the plan's window with 5% OCV, and what the last resizing keeps from its edges
export CLOCK_WINDOW_EARLY = 470
export CLOCK_WINDOW_LATE = 560
export CLOCK_LEAF_GUARD = 4
export CLOCK_LEAF_SIZES = $(CTS_BUF_LIST)
# Pads switch in every cycle at full load, and the leaves need some 800 to 1,400
# of them, so the pad is the smallest buffer that drives a leaf cell's input:
# BUFx2 takes about half the internal power of BUFx4f, and the first pass of a
# trial layout gained 20.8 ps a pad with it.
export CLOCK_LEAF_PAD_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_LEAF_PAD_DELAY = 21
export CLOCK_LEAF_PASSES = 3

# the lanes' own layout goes into the GDS, and the SRAM model ships none
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = $(SRAM_MASTER)

# drop analysis needs resistance on M8 and M9
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
