LANE_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(LANE_PROJECT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
LANE_BUILD := $(LANE_PROJECT)/build/tarn_lane
LANE_NETLIST := $(LANE_BUILD)/synth/tarn_lane.v
LANE_RESULTS := $(LANE_BUILD)/results/asap7/tarn_lane/base
LANE_RTL := $(LANE_PROJECT)/rtl/tarn_lane.sv
LANE_SDC := $(LANE_PROJECT)/constraints/tarn_lane.sdc

# Four cores, pinned, beside the other runs on the machine.
LANE_CPUS ?= 8-11

# outline: cell area at 60% of the core, near the plan's 110 by 52 um
LANE_UTILIZATION ?= 0.60
LANE_ASPECT ?= 0.4727
LANE_MARGIN ?= 1.08

# The platform's list is replaced whole on the command line, so it is
# repeated here with the flops that have no scan twin.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

LANE_ORFS = taskset -c $(LANE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(LANE_PROJECT)/flow/tarn_lane/config.mk \
	WORK_HOME=$(LANE_BUILD) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(TOOL_THREADS) \
	DONT_USE_CELLS="$(LANE_DONT_USE)" \
	SYNTH_NETLIST_FILES=$(LANE_NETLIST) \
	-o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc

# The flow's own synthesis step only copies the netlist, and would redo every
# stage on each call, so the copies are made here and the flow is told to
# take them as they are. Since it then sees no change in them, a new netlist,
# constraint file, outline, setting or hook clears the later stages here.
LANE_INPUTS := $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc
LANE_HOOKS := $(addprefix $(LANE_PROJECT)/flow/, \
  tarn_lane/config.mk tarn_lane/pins.tcl tarn_lane/pdn.tcl tarn_lane/scan_stitch.tcl \
  common/scan_swap.tcl common/place_repair.tcl)

$(LANE_RESULTS)/1_2_yosys.v: $(LANE_NETLIST) $(LANE_BUILD)/outline.mk $(LANE_HOOKS)
	mkdir -p $(dir $@)
	rm -f $(LANE_RESULTS)/1_synth.* $(LANE_RESULTS)/2_* $(LANE_RESULTS)/3_*
	cp $< $@

$(LANE_RESULTS)/1_2_yosys.sdc: $(LANE_SDC)
	mkdir -p $(dir $@)
	rm -f $(LANE_RESULTS)/1_synth.* $(LANE_RESULTS)/2_* $(LANE_RESULTS)/3_*
	cp $< $@

.PHONY: lane-synth lane-outline lane-floorplan lane-place lane-place-def lane-timing lane-views lane-clean lane-clean-place

lane-synth: $(LANE_NETLIST)

$(LANE_NETLIST): $(LANE_RTL) $(LANE_SDC) $(LANE_PROJECT)/tools/synth.tcl
	mkdir -p $(LANE_BUILD)/synth
	cd $(LANE_PROJECT) && taskset -c $(LANE_CPUS) $(call synthesize,tarn_lane,$(LANE_SDC),$(LANE_BUILD)/synth,$(LANE_RTL))
	cat $(LANE_BUILD)/synth/counts.txt

lane-outline: $(LANE_BUILD)/outline.mk

$(LANE_BUILD)/outline.mk: $(LANE_NETLIST) $(LANE_PROJECT)/flow/tarn_lane/outline.tcl
	NETLIST=$(LANE_NETLIST) DESIGN_NAME=tarn_lane OUTLINE=$@ PLACE_SITE=asap7sc7p5t \
	LEF_FILES="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
	LANE_UTILIZATION=$(LANE_UTILIZATION) LANE_ASPECT=$(LANE_ASPECT) LANE_MARGIN=$(LANE_MARGIN) \
	taskset -c $(LANE_CPUS) $(PNR_RUN) $(LANE_PROJECT)/flow/tarn_lane/outline.tcl

lane-floorplan: $(LANE_INPUTS)
	$(LANE_ORFS) floorplan

lane-place: $(LANE_INPUTS)
	$(LANE_ORFS) place

lane-place-def: lane-place
	ODB=$(LANE_RESULTS)/3_place.odb DEF=$(LANE_BUILD)/tarn_lane.place.def \
	taskset -c $(LANE_CPUS) $(PNR_RUN) $(LANE_PROJECT)/flow/common/write_def.tcl

lane-timing: lane-place
	ODB=$(LANE_RESULTS)/3_place.odb SDC=$(LANE_PROJECT)/constraints/tarn_lane.func.sdc REPORT=$(LANE_BUILD)/place_timing.txt \
	FLOW_HOME=$(FLOW_HOME) LIB_VT="LVT RVT" \
	taskset -c $(LANE_CPUS) $(PNR_RUN) $(LANE_PROJECT)/flow/common/place_timing.tcl
	cat $(LANE_BUILD)/place_timing.txt | head -40

# Abstract and timing views of the placed lane, so that the top can start
# before the lane is routed. Routing replaces them.
LANE_VIEWS := $(LANE_BUILD)/views

lane-views: lane-place
	mkdir -p $(LANE_VIEWS)
	for view in slow:SS typical:TT fast:FF; do \
	  ODB=$(LANE_RESULTS)/3_place.odb SDC=$(LANE_SDC) VIEWS=$(LANE_VIEWS) \
	  VIEW=$${view%%:*} CORNER=$${view##*:} FLOW_HOME=$(FLOW_HOME) LIB_VT="LVT RVT" \
	  taskset -c $(LANE_CPUS) $(PNR_RUN) $(LANE_PROJECT)/flow/tarn_lane/views.tcl || exit 1; \
	done

lane-clean:
	rm -rf $(LANE_BUILD)

lane-clean-place:
	$(LANE_ORFS) clean_place
