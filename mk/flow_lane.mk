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

# Filler alone closes the rows after routing. Decap cells carry M1 shapes,
# which the router has not seen. The platform appends its decap cells to any
# list that the design's settings give, so this one too goes on the command line.
LANE_FILL := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

LANE_ORFS = taskset -c $(LANE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(LANE_PROJECT)/flow/tarn_lane/config.mk \
	WORK_HOME=$(LANE_BUILD) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(TOOL_THREADS) \
	DONT_USE_CELLS="$(LANE_DONT_USE)" \
	FILL_CELLS="$(LANE_FILL)" \
	CTS_SKEW_ARGS="$(call cts_skew_bound,15)" \
	SYNTH_NETLIST_FILES=$(LANE_NETLIST) \
	-o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc

# The flow's own synthesis step only copies the netlist, and would redo every
# stage on each call, so the copies are made here and the flow is told to
# take them as they are. Since it then sees no change in them, a new netlist,
# constraint file, outline, setting or hook clears the later stages here.
LANE_INPUTS := $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc
LANE_HOOKS := $(addprefix $(LANE_PROJECT)/flow/, \
  tarn_lane/config.mk tarn_lane/pins.tcl tarn_lane/pdn.tcl tarn_lane/scan_stitch.tcl \
  common/scan_swap.tcl common/place_repair.tcl common/clock_wires.tcl common/cts_repair.tcl tarn_lane/shift_hold.sdc)

$(LANE_RESULTS)/1_2_yosys.v: $(LANE_NETLIST) $(LANE_BUILD)/outline.mk $(LANE_HOOKS)
	mkdir -p $(dir $@)
	rm -f $(LANE_RESULTS)/1_synth.* $(LANE_RESULTS)/2_* $(LANE_RESULTS)/3_*
	cp $< $@

$(LANE_RESULTS)/1_2_yosys.sdc: $(LANE_SDC)
	mkdir -p $(dir $@)
	rm -f $(LANE_RESULTS)/1_synth.* $(LANE_RESULTS)/2_* $(LANE_RESULTS)/3_*
	cp $< $@

.PHONY: lane-synth lane-outline lane-floorplan lane-place lane-place-def lane-timing lane-views lane-clean lane-clean-place \
  lane-cts lane-grt lane-route lane-final lane-views-final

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

# Clock tree, routing and the final layout. Each stage's timing is reported
# at both corners in sessions of their own, since the flow's reports read one
# set of wires for both.
LANE_STAGE_TIMING = for corner in SS FF; do \
	  ODB=$(1) PARASITICS=$(2) CORNER=$$corner SDC=$(LANE_SDC) REPORT=$(LANE_BUILD)/$(3)_$$corner.txt \
	  FLOW_HOME=$(FLOW_HOME) LIB_VT="LVT RVT" \
	  taskset -c $(LANE_CPUS) $(PNR_RUN) $(LANE_PROJECT)/flow/common/stage_timing.tcl > $(LANE_BUILD)/$(3)_$$corner.log 2>&1 || exit 1; \
	  head -2 $(LANE_BUILD)/$(3)_$$corner.txt; tail -1 $(LANE_BUILD)/$(3)_$$corner.txt; \
	done

lane-cts: $(LANE_INPUTS)
	$(LANE_ORFS) cts
	$(call LANE_STAGE_TIMING,$(LANE_RESULTS)/4_cts.odb,placement,cts_timing)

# global routing alone, to judge its overflow before the detailed route
lane-grt: $(LANE_INPUTS)
	$(LANE_ORFS) grt
	$(call LANE_STAGE_TIMING,$(LANE_RESULTS)/5_1_grt.odb,global_routing,grt_timing)

lane-route: lane-grt
	$(LANE_ORFS) route

# the final DEF and GDS where the sign-off configuration looks for them
LANE_FINAL_DEF := $(LANE_BUILD)/tarn_lane.final.def
LANE_GDS := $(LANE_BUILD)/tarn_lane.gds

lane-final: $(LANE_INPUTS)
	$(LANE_ORFS) finish
	cp $(LANE_RESULTS)/6_final.def $(LANE_FINAL_DEF)
	cp $(LANE_RESULTS)/6_final.gds $(LANE_GDS)
	$(call LANE_STAGE_TIMING,$(LANE_RESULTS)/6_final.odb,extract,final_timing)

# views of the routed lane, which replace those of the placed one
lane-views-final: lane-final
	mkdir -p $(LANE_VIEWS)
	for view in slow:SS typical:TT fast:FF; do \
	  ODB=$(LANE_RESULTS)/6_final.odb SDC=$(LANE_SDC) VIEWS=$(LANE_VIEWS) ROUTED=1 SPEF=$(LANE_BUILD)/tarn_lane.spef \
	  VIEW=$${view%%:*} CORNER=$${view##*:} FLOW_HOME=$(FLOW_HOME) LIB_VT="LVT RVT" \
	  taskset -c $(LANE_CPUS) $(PNR_RUN) $(LANE_PROJECT)/flow/tarn_lane/views.tcl || exit 1; \
	done
	cp $(LANE_GDS) $(LANE_VIEWS)/tarn_lane.gds

lane-clean:
	rm -rf $(LANE_BUILD)

lane-clean-place:
	$(LANE_ORFS) clean_place
