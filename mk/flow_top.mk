TOP_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TOP_PROJECT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
TOP_BUILD := $(TOP_PROJECT)/build/tarn_eq
TOP_RESULTS := $(TOP_BUILD)/results/asap7/tarn_eq/base
# the last pass of the ECO on the routed top (mk/top_eco.mk), which sign-off reads
TOP_FINAL := $(TOP_BUILD)/results/asap7/tarn_eq/final
TOP_STAMPS := $(TOP_BUILD)/stamps

# stamps of the inputs' content, as in mk/flow_lane.mk
CONTENT_STAMP ?= $(PYTHON) $(TOP_PROJECT)/scripts/content_stamp.py --root $(TOP_PROJECT)

.PHONY: FORCE
FORCE:

# four cores, pinned, beside the other runs on the machine
TOP_CPUS ?= 4-7

# the netlist, with the lanes as black boxes, and the lane's abstract and timing views
TOP_NETLIST ?= $(TOP_BUILD)/synth/tarn_eq.v
TOP_SDC ?= $(TOP_PROJECT)/constraints/tarn_eq.sdc
TOP_RTL ?= $(sort $(wildcard $(TOP_PROJECT)/rtl/*.sv))
LANE_VIEWS ?= $(TOP_PROJECT)/build/tarn_lane/views
LANE_LEF ?= $(LANE_VIEWS)/tarn_lane.lef
LANE_LIB_SLOW ?= $(LANE_VIEWS)/tarn_lane_slow.lib
LANE_LIB_FAST ?= $(LANE_VIEWS)/tarn_lane_fast.lib
LANE_GDS ?= $(LANE_VIEWS)/tarn_lane.gds

# the platform's list is replaced whole on the command line, with the flops that have no scan twin
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
TOP_CTS_SKEW := $(call cts_skew_bound,12)

# Hooks by the stage from which the flow must run again when one changes: the
# floorplan, the tree, the global route and the final report.
TOP_HOOKS := $(addprefix $(TOP_PROJECT)/flow/, \
  $(addprefix tarn_eq/,config.mk outline.tcl plan.tcl macros.tcl tapcell.tcl pdn.tcl pins.tcl \
    roots.tcl scan_stitch.tcl port_buffers.tcl) \
  common/scan_swap.tcl common/place_repair.tcl common/spares.tcl common/place_spares.tcl) $(TOOLS_DIR)/pnr_settings.tcl
TOP_CTS_HOOKS := $(addprefix $(TOP_PROJECT)/flow/tarn_eq/, \
  trunk.tcl clock_query.tcl balance.tcl cts_repair.tcl post_cts.tcl)
TOP_GRT_HOOKS := $(addprefix $(TOP_PROJECT)/flow/tarn_eq/, grt_layers.tcl leaf_balance.tcl)
TOP_FINISH_HOOKS := $(TOP_PROJECT)/flow/tarn_eq/layer_rc.tcl

# The lane's views and hooks are named old to the flow, as in mk/flow_lane.mk,
# since the stamps here hold their content.
flow_old = $(foreach file,$(1),-o $(file) -o $(dir $(file))/$(notdir $(file))) -o check-klayout
TOP_FLOW_OLD = $(TOP_HOOKS) $(TOP_CTS_HOOKS) $(TOP_GRT_HOOKS) $(TOP_FINISH_HOOKS) \
  $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST) $(LANE_GDS)

TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_PROJECT)/flow/tarn_eq/config.mk \
	WORK_HOME=$(TOP_BUILD) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(TOOL_THREADS) \
	$(TOP_PNR_SETTINGS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
	LANE_LEF=$(LANE_LEF) LANE_LIB_SLOW=$(LANE_LIB_SLOW) LANE_LIB_FAST=$(LANE_LIB_FAST) \
	LANE_GDS=$(LANE_GDS) \
	CTS_SKEW_ARGS="$(TOP_CTS_SKEW)" \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc \
	$(call flow_old,$(TOP_FLOW_OLD))

.PHONY: top-synth top-floorplan top-place top-report top-picture top-clean \
  top-cts top-grt top-route top-finish top-final-picture trunk-report \
  trunk-report-selftest

top-synth: $(TOP_NETLIST)

TOP_SYNTH_FILES := $(TOP_RTL) $(TOP_SDC) $(SYNTH_STAMP_FILES)
TOP_SYNTH_ENV := SYNTH_BLACKBOX=tarn_lane SYNTH_MACROS=fakeram_256x128

$(TOP_STAMPS)/synth: $(TOP_SYNTH_FILES) FORCE
	+@$(CONTENT_STAMP) $@ $(TOP_SYNTH_FILES) --setting 'synthesis=$(TOP_SYNTH_ENV) $(SYNTH_STAMP_SETTING)'

$(TOP_BUILD)/synth/tarn_eq.v: $(TOP_STAMPS)/synth
	mkdir -p $(TOP_BUILD)/synth
	cd $(TOP_PROJECT) && $(TOP_SYNTH_ENV) \
	  taskset -c $(TOP_CPUS) $(call synthesize,tarn_eq,$(TOP_SDC),$(TOP_BUILD)/synth,$(TOP_RTL)) \
	  || { rm -f $@; exit 1; }
	cat $(TOP_BUILD)/synth/counts.txt

# The flow's own synthesis step would only copy the netlist and redo every stage on each
# call, so the copies are made here and the flow takes them as they are. The stamp of a
# stage's inputs clears the flow's results from that stage on when their content changes:
# netlist, constraints, the lane's views, floorplan and placement hooks and settings from
# the floorplan, the tree's hooks from the tree, and so on. The flow redoes the cleared
# stages and every one after them by date, which holds because their results are files
# in build/ that only the flow writes, after inputs that only change with the stamps.
TOP_INPUTS := $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
TOP_LAYOUT_FILES = $(TOP_NETLIST) $(TOP_SDC) $(TOP_HOOKS) $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST)

$(TOP_STAMPS)/layout: $(TOP_LAYOUT_FILES) FORCE
	+@$(CONTENT_STAMP) $@ $(TOP_LAYOUT_FILES) --setting 'dont_use=$(TOP_DONT_USE)' \
	  --setting 'place_density=$(PLACE_DENSITY)' --setting 'flow=$(FLOW_HOME) $(PNR_STAMP_SETTING)'

$(TOP_INPUTS) &: $(TOP_STAMPS)/layout
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: $(TOP_INPUTS)
	$(TOP_ORFS) floorplan

top-place: $(TOP_INPUTS)
	$(TOP_ORFS) place

# slow-corner timing and area of the placed design, and a DEF of it
top-report: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/tarn_eq/report.tcl RUN_LOG_NAME_STEM=3_report

# OpenROAD draws the picture from the DEF
top-picture: top-report
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) OPENROAD_EXE=$(shell command -v openroad) \
	  run RUN_SCRIPT=$(TOP_PROJECT)/flow/tarn_eq/picture.tcl RUN_LOG_NAME_STEM=3_picture \
	  PICTURE_DEF=$(TOP_RESULTS)/3_place.def PICTURE_PNG=$(TOP_BUILD)/tarn_eq_place.png

# the routed top
top-final-picture:
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) OPENROAD_EXE=$(shell command -v openroad) \
	  run RUN_SCRIPT=$(TOP_PROJECT)/flow/tarn_eq/picture.tcl RUN_LOG_NAME_STEM=6_picture \
	  PICTURE_DEF=$(TOP_FINAL)/6_final.def PICTURE_PNG=$(TOP_BUILD)/tarn_eq_final.png

# A new tree input builds the tree and the routes again on the standing placement, a
# new global route input the routes on the standing tree, and a new input of the final
# report (or a new lane GDS for the merge) the last stage alone. The mark in the results
# is written once they are cleared.
$(TOP_STAMPS)/cts: $(TOP_CTS_HOOKS) FORCE
	+@$(CONTENT_STAMP) $@ $(TOP_CTS_HOOKS) --setting 'skew=$(TOP_CTS_SKEW)' \
	  --setting 'trunk_trim=$(TRUNK_TRIM_STAGES)'

$(TOP_RESULTS)/.cts_inputs: $(TOP_STAMPS)/cts
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	touch $@

$(TOP_STAMPS)/grt: $(TOP_GRT_HOOKS) FORCE
	+@$(CONTENT_STAMP) $@ $(TOP_GRT_HOOKS)

$(TOP_RESULTS)/.grt_inputs: $(TOP_STAMPS)/grt
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	touch $@

$(TOP_STAMPS)/finish: $(TOP_FINISH_HOOKS) $(LANE_GDS) FORCE
	+@$(CONTENT_STAMP) $@ $(TOP_FINISH_HOOKS) $(LANE_GDS)

$(TOP_RESULTS)/.finish_inputs: $(TOP_STAMPS)/finish
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/6_*
	touch $@

# The flow's tree stage, then hold repair with the shift constraints on the tree it
# built (flow/tarn_eq/shift_hold.tcl), whose database the routing stages take up.
TOP_SHIFT_SDC ?= $(TOP_PROJECT)/constraints/tarn_eq.shift.sdc
TOP_SHIFT_HOLD_MARGIN ?= 15
TOP_SHIFT_FILES = $(TOP_SHIFT_SDC) $(TOP_PROJECT)/flow/tarn_eq/shift_hold.tcl

top-cts: $(TOP_INPUTS) $(TOP_RESULTS)/.cts_inputs
	$(TOP_ORFS) cts
	$(MAKE) --no-print-directory -f $(TOP_PROJECT)/mk/flow_top.mk $(TOP_RESULTS)/4_2_shift_hold.odb

$(TOP_STAMPS)/shift_hold: $(TOP_SHIFT_FILES) FORCE
	+@$(CONTENT_STAMP) $@ $(TOP_SHIFT_FILES) --setting 'margin=$(TOP_SHIFT_HOLD_MARGIN)' \
	  --setting 'dont_use=$(TOP_DONT_USE)'

$(TOP_RESULTS)/4_2_shift_hold.odb: $(TOP_RESULTS)/4_1_cts.odb $(TOP_STAMPS)/shift_hold
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/tarn_eq/shift_hold.tcl \
	  RUN_LOG_NAME_STEM=4_2_shift_hold SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) \
	  SHIFT_HOLD_MARGIN=$(TOP_SHIFT_HOLD_MARGIN) || { rm -f $@; exit 1; }
	test -s $@ || { rm -f $@; exit 1; }
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	cp $@ $(TOP_RESULTS)/4_cts.odb

top-grt: top-cts $(TOP_RESULTS)/.grt_inputs
	$(TOP_ORFS) grt

top-route: top-grt
	$(TOP_ORFS) route

# the flow's own final stage, which the ECO takes up
top-finish: top-route $(TOP_RESULTS)/.finish_inputs
	$(TOP_ORFS) finish

# Insertion and skew of dsp_clk at the slow corner, judged against the clock plan, by
# default on the extracted final layout, with every lane register's arrival from flat
# timing (make flat-timing). TRUNK_STAGE=4_cts TRUNK_PARASITICS=placement
# TRUNK_LANE_SINKS= reads the tree as the balance saw it, with the lanes' Liberty
# inside, and TRUNK_ARGS passes other limits.
TRUNK_STAGE ?= 6_final
TRUNK_RESULTS ?= $(TOP_FINAL)
TRUNK_PARASITICS ?= extract
TRUNK_REPORT_DIR := $(TOP_BUILD)/reports/asap7/tarn_eq/$(notdir $(TRUNK_RESULTS))
TRUNK_ARGS ?=
TRUNK_LANE_SINKS ?= $(TOP_PROJECT)/build/figures/flat_func_SS.lane_arrivals.csv
TRUNK_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(LANE_LIB_SLOW)

trunk-report:
	mkdir -p $(TRUNK_REPORT_DIR)
	cd $(TOP_BUILD) && ODB=$(TRUNK_RESULTS)/$(TRUNK_STAGE).odb SDC=$(TOP_SDC) \
	  PARASITICS=$(TRUNK_PARASITICS) FLOW_HOME=$(FLOW_HOME) \
	  LIB_VT="LVT RVT" LIBS="$(TRUNK_LIBS)" LANE_MASTER=tarn_lane CLOCK_GATE_MASTERS='ICG*' \
	  ARRIVALS=$(TRUNK_REPORT_DIR)/trunk_$(TRUNK_STAGE).csv \
	  taskset -c $(TOP_CPUS) $(PNR_RUN) $(TOP_PROJECT)/flow/common/clock_arrivals.tcl \
	  > $(TRUNK_REPORT_DIR)/trunk_$(TRUNK_STAGE).log 2>&1
	python3 $(TOP_PROJECT)/scripts/trunk_report.py $(TRUNK_ARGS) \
	  $(if $(TRUNK_LANE_SINKS),--lane-sinks $(TRUNK_LANE_SINKS)) \
	  --lane-lib $(LANE_LIB_SLOW) $(TRUNK_REPORT_DIR)/trunk_$(TRUNK_STAGE).csv \
	  --out $(TRUNK_REPORT_DIR)/trunk_$(TRUNK_STAGE).rpt

top-clean:
	rm -rf $(addsuffix /asap7/tarn_eq,$(addprefix $(TOP_BUILD)/,results logs reports objects))

# The judge must fail on a window that the tree cannot meet, on a spread inside the
# lanes that it cannot meet, and on lane arrivals that are not there.
TRUNK_SELFTEST := $(TOP_BUILD)/selftest/trunk

trunk-report-selftest:
	mkdir -p $(TRUNK_SELFTEST)
	test -s $(TRUNK_REPORT_DIR)/trunk_$(TRUNK_STAGE).csv
	@status=0; \
	expect() { \
	  name=$$1; reason=$$2; shift 2; \
	  if python3 $(TOP_PROJECT)/scripts/trunk_report.py --lane-lib $(LANE_LIB_SLOW) "$$@" \
	    $(TRUNK_REPORT_DIR)/trunk_$(TRUNK_STAGE).csv > $(TRUNK_SELFTEST)/$$name.log 2>&1; then \
	    echo "selftest $$name: FAIL: the trunk report passed"; status=1; \
	  elif ! grep -q "$$reason" $(TRUNK_SELFTEST)/$$name.log; then \
	    echo "selftest $$name: FAIL: the trunk report failed without '$$reason'"; status=1; \
	  else \
	    echo "selftest $$name: pass"; \
	  fi; \
	}; \
	expect window "outside 500 to 520" --window 500 520 --lane-sinks $(TRUNK_LANE_SINKS); \
	expect lane_spread "spread .* limit 1" --partition-spread 1 --lane-sinks $(TRUNK_LANE_SINKS); \
	expect no_lane_sinks "No such file" --lane-sinks $(TRUNK_SELFTEST)/missing.csv; \
	exit $$status
