LANE_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(LANE_PROJECT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
LANE_BUILD := $(LANE_PROJECT)/build/tarn_lane
LANE_NETLIST := $(LANE_BUILD)/synth/tarn_lane.v
LANE_RESULTS := $(LANE_BUILD)/results/asap7/tarn_lane/base
LANE_RTL := $(LANE_PROJECT)/rtl/tarn_lane.sv
LANE_SDC := $(LANE_PROJECT)/constraints/tarn_lane.sdc
LANE_STAMPS := $(LANE_BUILD)/stamps

# Each stage depends on a stamp of its inputs' content, which
# scripts/content_stamp.py rewrites only when a file or setting changes, so
# new dates alone redo nothing. The stamps' recipes carry the + prefix and
# run under make -n too, so that it plans by content. They are the only files
# that make -n writes, and the stamp it replaced is kept and put back by the
# next run if the inputs return to it. A build made before the stamps is
# taken up with make -t, once its results are known to match the sources.
CONTENT_STAMP ?= $(PYTHON) $(LANE_PROJECT)/scripts/content_stamp.py --root $(LANE_PROJECT)

.PHONY: FORCE
FORCE:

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

LANE_CTS_SKEW := $(call cts_skew_bound,15)

# hooks of the floorplan and placement, and of the clock tree
LANE_HOOKS := $(addprefix $(LANE_PROJECT)/flow/, \
  tarn_lane/config.mk tarn_lane/pins.tcl tarn_lane/pdn.tcl tarn_lane/scan_stitch.tcl \
  common/scan_swap.tcl common/place_repair.tcl common/spares.tcl common/place_spares.tcl)
LANE_CTS_HOOKS := $(addprefix $(LANE_PROJECT)/flow/, \
  common/clock_wires.tcl common/cts_repair.tcl tarn_lane/shift_hold.sdc)

# The flow lists some hooks among the prerequisites of its stages, spelled as
# the settings spell them (the lane's with a doubled slash), and would redo a
# stage for a hook's new date. Every hook is named old to it in both
# spellings, since the stamps here hold their content. Its GDS merge hangs on
# a phony check of KLayout, which is named old too, or every finish would
# merge again.
flow_old = $(foreach file,$(1),-o $(file) -o $(dir $(file))/$(notdir $(file))) -o check-klayout

LANE_ORFS = taskset -c $(LANE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(LANE_PROJECT)/flow/tarn_lane/config.mk \
	WORK_HOME=$(LANE_BUILD) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(TOOL_THREADS) \
	DONT_USE_CELLS="$(LANE_DONT_USE)" \
	FILL_CELLS="$(LANE_FILL)" \
	CTS_SKEW_ARGS="$(LANE_CTS_SKEW)" \
	SYNTH_NETLIST_FILES=$(LANE_NETLIST) \
	-o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc \
	$(call flow_old,$(LANE_HOOKS) $(LANE_CTS_HOOKS))

# The flow's own synthesis step only copies the netlist, and would redo every
# stage on each call, so the copies are made here and the flow is told to
# take them as they are. A new content of the netlist, constraints, outline,
# hooks or settings clears the flow's results from the floorplan on, and a
# new one of the tree's hooks clears them from the tree on. The flow then
# redoes the cleared stages and every one after them, whose results it
# compares by date: files in build/ that only the flow writes, after inputs
# that only change with the stamps.
LANE_INPUTS := $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc
LANE_TREE_INPUTS := $(LANE_INPUTS) $(LANE_RESULTS)/.cts_inputs
LANE_LAYOUT_FILES := $(LANE_NETLIST) $(LANE_SDC) $(LANE_BUILD)/outline.mk $(LANE_HOOKS)

$(LANE_STAMPS)/layout: $(LANE_LAYOUT_FILES) FORCE
	+@$(CONTENT_STAMP) $@ $(LANE_LAYOUT_FILES) --setting 'dont_use=$(LANE_DONT_USE)' \
	  --setting 'fill=$(LANE_FILL)' --setting 'flow=$(FLOW_HOME) $(PNR_STAMP_SETTING)'

$(LANE_INPUTS) &: $(LANE_STAMPS)/layout
	mkdir -p $(LANE_RESULTS)
	rm -f $(LANE_RESULTS)/1_synth.* $(LANE_RESULTS)/2_* $(LANE_RESULTS)/3_*
	cp $(LANE_NETLIST) $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc

$(LANE_STAMPS)/cts: $(LANE_CTS_HOOKS) FORCE
	+@$(CONTENT_STAMP) $@ $(LANE_CTS_HOOKS) --setting 'skew=$(LANE_CTS_SKEW)'

$(LANE_RESULTS)/.cts_inputs: $(LANE_STAMPS)/cts
	mkdir -p $(LANE_RESULTS)
	rm -f $(LANE_RESULTS)/4_* $(LANE_RESULTS)/5_* $(LANE_RESULTS)/6_*
	touch $@

.PHONY: lane-synth lane-outline lane-floorplan lane-place lane-place-def lane-timing lane-views lane-clean lane-clean-place \
  lane-cts lane-grt lane-route lane-final lane-views-final

lane-synth: $(LANE_NETLIST)

LANE_SYNTH_FILES := $(LANE_RTL) $(LANE_SDC) $(SYNTH_STAMP_FILES)

$(LANE_STAMPS)/synth: $(LANE_SYNTH_FILES) FORCE
	+@$(CONTENT_STAMP) $@ $(LANE_SYNTH_FILES) --setting 'synthesis=$(SYNTH_STAMP_SETTING)'

# a failed run leaves no netlist, which would be newer than the stamp
$(LANE_NETLIST): $(LANE_STAMPS)/synth
	mkdir -p $(LANE_BUILD)/synth
	cd $(LANE_PROJECT) && taskset -c $(LANE_CPUS) $(call synthesize,tarn_lane,$(LANE_SDC),$(LANE_BUILD)/synth,$(LANE_RTL)) \
	  || { rm -f $@; exit 1; }
	cat $(LANE_BUILD)/synth/counts.txt

lane-outline: $(LANE_BUILD)/outline.mk

LANE_OUTLINE_FILES := $(LANE_NETLIST) $(LANE_PROJECT)/flow/tarn_lane/outline.tcl

$(LANE_STAMPS)/outline: $(LANE_OUTLINE_FILES) FORCE
	+@$(CONTENT_STAMP) $@ $(LANE_OUTLINE_FILES) \
	  --setting 'outline=$(LANE_UTILIZATION) $(LANE_ASPECT) $(LANE_MARGIN)' --setting 'flow=$(FLOW_HOME) $(PNR_STAMP_SETTING)'

$(LANE_BUILD)/outline.mk: $(LANE_STAMPS)/outline
	NETLIST=$(LANE_NETLIST) DESIGN_NAME=tarn_lane OUTLINE=$@ PLACE_SITE=asap7sc7p5t \
	LEF_FILES="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
	LANE_UTILIZATION=$(LANE_UTILIZATION) LANE_ASPECT=$(LANE_ASPECT) LANE_MARGIN=$(LANE_MARGIN) \
	taskset -c $(LANE_CPUS) $(PNR_RUN) $(LANE_PROJECT)/flow/tarn_lane/outline.tcl || { rm -f $@; exit 1; }

lane-floorplan: $(LANE_INPUTS)
	$(LANE_ORFS) floorplan

lane-place: $(LANE_INPUTS)
	$(LANE_ORFS) place

# the placed DEF, written again when the placement or the script changes
LANE_PLACE_DEF := $(LANE_BUILD)/tarn_lane.place.def

lane-place-def: $(LANE_PLACE_DEF)

$(LANE_STAMPS)/place_def: lane-place FORCE
	+@$(CONTENT_STAMP) $@ $(LANE_RESULTS)/3_place.odb $(LANE_PROJECT)/flow/common/write_def.tcl

$(LANE_PLACE_DEF): $(LANE_STAMPS)/place_def
	ODB=$(LANE_RESULTS)/3_place.odb DEF=$@.new \
	taskset -c $(LANE_CPUS) $(PNR_RUN) $(LANE_PROJECT)/flow/common/write_def.tcl
	mv $@.new $@

lane-timing: lane-place
	ODB=$(LANE_RESULTS)/3_place.odb SDC=$(LANE_PROJECT)/constraints/tarn_lane.func.sdc REPORT=$(LANE_BUILD)/place_timing.txt \
	FLOW_HOME=$(FLOW_HOME) LIB_VT="LVT RVT" \
	taskset -c $(LANE_CPUS) $(PNR_RUN) $(LANE_PROJECT)/flow/common/place_timing.tcl
	cat $(LANE_BUILD)/place_timing.txt | head -40

# Abstract and timing views of the placed lane, so that the top can start
# before the lane is routed. Routing replaces them. A mark in the folder says
# which database they came from, and is written when every view is.
LANE_VIEWS := $(LANE_BUILD)/views
LANE_VIEW_LIST := slow:SS typical:TT fast:FF
LANE_VIEW_FILES := $(LANE_SDC) $(LANE_PROJECT)/flow/tarn_lane/views.tcl $(LANE_PROJECT)/flow/common/asap7_libs.tcl
LANE_VIEW_SETTINGS = --setting 'views=$(LANE_VIEW_LIST) LVT RVT' --setting 'flow=$(FLOW_HOME) $(PNR_STAMP_SETTING)'

lane-views: $(LANE_VIEWS)/.placed

$(LANE_STAMPS)/views_placed: lane-place FORCE
	+@$(CONTENT_STAMP) $@ $(LANE_RESULTS)/3_place.odb $(LANE_VIEW_FILES) $(LANE_VIEW_SETTINGS)

$(LANE_VIEWS)/.placed: $(LANE_STAMPS)/views_placed
	rm -f $(LANE_VIEWS)/.placed $(LANE_VIEWS)/.routed
	mkdir -p $(LANE_VIEWS)
	for view in $(LANE_VIEW_LIST); do \
	  ODB=$(LANE_RESULTS)/3_place.odb SDC=$(LANE_SDC) VIEWS=$(LANE_VIEWS) \
	  VIEW=$${view%%:*} CORNER=$${view##*:} FLOW_HOME=$(FLOW_HOME) LIB_VT="LVT RVT" \
	  taskset -c $(LANE_CPUS) $(PNR_RUN) $(LANE_PROJECT)/flow/tarn_lane/views.tcl || exit 1; \
	done
	touch $@

# Clock tree, routing and the final layout. Each stage's timing is reported
# at both corners in sessions of their own, since the flow's reports read one
# set of wires for both.
LANE_STAGE_TIMING = for corner in SS FF; do \
	  ODB=$(1) PARASITICS=$(2) CORNER=$$corner SDC=$(LANE_SDC) REPORT=$(LANE_BUILD)/$(3)_$$corner.txt \
	  FLOW_HOME=$(FLOW_HOME) LIB_VT="LVT RVT" \
	  taskset -c $(LANE_CPUS) $(PNR_RUN) $(LANE_PROJECT)/flow/common/stage_timing.tcl > $(LANE_BUILD)/$(3)_$$corner.log 2>&1 || exit 1; \
	  head -2 $(LANE_BUILD)/$(3)_$$corner.txt; tail -1 $(LANE_BUILD)/$(3)_$$corner.txt; \
	done

lane-cts: $(LANE_TREE_INPUTS)
	$(LANE_ORFS) cts
	$(call LANE_STAGE_TIMING,$(LANE_RESULTS)/4_cts.odb,placement,cts_timing)

# global routing alone, to judge its overflow before the detailed route
lane-grt: $(LANE_TREE_INPUTS)
	$(LANE_ORFS) grt
	$(call LANE_STAGE_TIMING,$(LANE_RESULTS)/5_1_grt.odb,global_routing,grt_timing)

lane-route: lane-grt
	$(LANE_ORFS) route

# the final DEF and GDS where the sign-off configuration looks for them
LANE_FINAL_DEF := $(LANE_BUILD)/tarn_lane.final.def
LANE_GDS := $(LANE_BUILD)/tarn_lane.gds

lane-final: $(LANE_TREE_INPUTS)
	$(LANE_ORFS) finish
	cp $(LANE_RESULTS)/6_final.def $(LANE_FINAL_DEF)
	cp $(LANE_RESULTS)/6_final.gds $(LANE_GDS)
	$(call LANE_STAGE_TIMING,$(LANE_RESULTS)/6_final.odb,extract,final_timing)

# views of the routed lane, which replace those of the placed one
lane-views-final: $(LANE_VIEWS)/.routed

$(LANE_STAMPS)/views_routed: lane-final FORCE
	+@$(CONTENT_STAMP) $@ $(LANE_RESULTS)/6_final.odb $(LANE_GDS) $(LANE_VIEW_FILES) $(LANE_VIEW_SETTINGS)

$(LANE_VIEWS)/.routed: $(LANE_STAMPS)/views_routed
	rm -f $(LANE_VIEWS)/.placed $(LANE_VIEWS)/.routed
	mkdir -p $(LANE_VIEWS)
	for view in $(LANE_VIEW_LIST); do \
	  ODB=$(LANE_RESULTS)/6_final.odb SDC=$(LANE_SDC) VIEWS=$(LANE_VIEWS) ROUTED=1 SPEF=$(LANE_BUILD)/tarn_lane.spef \
	  VIEW=$${view%%:*} CORNER=$${view##*:} FLOW_HOME=$(FLOW_HOME) LIB_VT="LVT RVT" \
	  taskset -c $(LANE_CPUS) $(PNR_RUN) $(LANE_PROJECT)/flow/tarn_lane/views.tcl || exit 1; \
	done
	cp $(LANE_GDS) $(LANE_VIEWS)/tarn_lane.gds
	touch $@

lane-clean:
	rm -rf $(LANE_BUILD)

lane-clean-place:
	$(LANE_ORFS) clean_place
