LANE_FLOW := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
LANE_ROOT := $(abspath $(LANE_FLOW)/../..)

export PLATFORM = asap7
export DESIGN_NAME = tarn_lane
export DESIGN_NICKNAME = tarn_lane

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(LANE_ROOT)/build/tarn_lane/synth/tarn_lane.v
export SDC_FILE = $(LANE_ROOT)/constraints/tarn_lane.sdc

# libraries: the thresholds of synthesis, both corners
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan; the outline is written by mk/flow_lane.mk from the netlist
include $(LANE_ROOT)/build/tarn_lane/outline.mk
export IO_CONSTRAINTS = $(LANE_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export POST_FLOORPLAN_TCL = $(LANE_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/scan_stitch.tcl

# Spare cells over the placed logic, outside the scan chains, which were
# stitched on the first placement, once the placement's repairs have added
# their buffers (flow/common/place_spares.tcl, after the setup repair below).
# Kinds, pitch and reach come from the specification's floorplan section: 15
# clusters of 15 cells at a 20 um pitch.
export SPARE_REGIONS = lane *
export SPARE_NET_LIMIT = 16
export SPARE_PITCH = 20
export SPARE_MIN_CELLS = 100
export SPARE_REACH = 25
export SPARE_SITE_REACH = 22
export SPARE_KINDS = flop DFFHQNx1_ASAP7_75t_R 2 inv INVx1_ASAP7_75t_R 2 buf BUFx2_ASAP7_75t_R 1 \
  delay HB1xp67_ASAP7_75t_R 1 nand NAND2x1_ASAP7_75t_R 1 nor NOR2x1_ASAP7_75t_R 1 \
  ao21 AO21x1_ASAP7_75t_R 1 ao22 AO22x1_ASAP7_75t_R 1 oa21 OA21x2_ASAP7_75t_R 1 xor XOR2x2_ASAP7_75t_R 2
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R

# setup repair on the legal placement, 20 ps (2% of the period) kept for the tree and wires
export POST_DETAIL_PLACE_TCL = $(LANE_ROOT)/flow/common/place_spares.tcl
export PLACE_SETUP_MARGIN = 20

# clock tree from the dsp_clk pin, on M5's wire values
export PRE_CTS_TCL = $(LANE_ROOT)/flow/common/clock_wires.tcl

# The spread is bounded inside the 25 ps that the lane may have. The tree
# builder takes RVT buffers unless told, which give about a quarter more
# insertion delay at the slow corner than LVT.
LANE_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CTS_SKEW_ARGS) \
  -buf_list {$(LANE_CLOCK_BUFFERS)} -root_buf BUFx24_ASAP7_75t_L

# The port budgets move with the tree, so the tree step's own repair is
# skipped and done in the hook once the constraints have been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_ROOT)/flow/common/cts_repair.tcl
export REPAIR_SDC_FILES = $(LANE_ROOT)/constraints/tarn_lane.sdc $(LANE_FLOW)/shift_hold.sdc

# repair margins after the tree, for both corners
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
