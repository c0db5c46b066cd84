SCAN_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(SCAN_PROJECT)/tools/tools.mk
include $(SCAN_PROJECT)/tools/simulator.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

SCAN_BUILD := $(SCAN_PROJECT)/build/scan
SCAN_SCRIPTS := $(SCAN_PROJECT)/scripts/scan_shift
SCAN_TB := $(SCAN_PROJECT)/tb/scan
SCAN_LANE_ODB ?= $(SCAN_PROJECT)/build/tarn_lane/results/asap7/tarn_lane/base/3_place.odb
SCAN_TOP_ODB ?= $(SCAN_PROJECT)/build/tarn_eq/results/asap7/tarn_eq/base/3_place.odb
CONTENT_STAMP ?= $(PYTHON) $(SCAN_PROJECT)/scripts/content_stamp.py --root $(SCAN_PROJECT)

.PHONY: scan-netlists scan-shift scan-shift-selftest scan-clock-check scan-clock-check-selftest

# The placed databases come from lane-place and top-place, which these
# targets leave alone, because a rebuild would restart the layout. The final
# databases already have such a rule in mk/power.mk.
$(filter-out $(POWER_LANE_ODB) $(POWER_TOP_ODB),$(SCAN_LANE_ODB) $(SCAN_TOP_ODB)):
	@echo "no placed database at $@: run the level's place target first"; exit 1

# Placed netlists and chain traces, written again when the content of the
# database, the script or the lane's chains changes.
SCAN_LANE_CHAINS := $(SCAN_BUILD)/tarn_lane.chains
SCAN_TOP_CHAINS := $(SCAN_BUILD)/tarn_eq.chains
SCAN_LANE_TRACE_FILES = $(SCAN_LANE_ODB) $(SCAN_SCRIPTS)/write_netlist.tcl
SCAN_TOP_TRACE_FILES = $(SCAN_TOP_ODB) $(SCAN_LANE_CHAINS) $(SCAN_SCRIPTS)/write_netlist.tcl

scan-netlists: $(SCAN_LANE_CHAINS) $(SCAN_TOP_CHAINS)

.PHONY: FORCE
FORCE:

$(SCAN_BUILD)/stamps/tarn_lane: $(SCAN_LANE_TRACE_FILES) FORCE
	+@$(CONTENT_STAMP) $@ $(SCAN_LANE_TRACE_FILES)

$(SCAN_BUILD)/stamps/tarn_eq: $(SCAN_TOP_TRACE_FILES) FORCE
	+@$(CONTENT_STAMP) $@ $(SCAN_TOP_TRACE_FILES)

$(SCAN_LANE_CHAINS): $(SCAN_BUILD)/stamps/tarn_lane
	mkdir -p $(SCAN_BUILD)
	ODB=$(SCAN_LANE_ODB) NETLIST=$(SCAN_BUILD)/tarn_lane.v CHAINS=$@.new ORDER=$(SCAN_BUILD)/tarn_lane.order \
	  $(PNR_RUN) $(SCAN_SCRIPTS)/write_netlist.tcl > $(SCAN_BUILD)/tarn_lane.trace.log 2>&1 \
	  || { grep -E 'scan trace|Error' $(SCAN_BUILD)/tarn_lane.trace.log; exit 1; }
	grep 'scan trace' $(SCAN_BUILD)/tarn_lane.trace.log
	mv $@.new $@

# a lane block on a top chain counts with the length of its own chain
$(SCAN_TOP_CHAINS): $(SCAN_BUILD)/stamps/tarn_eq
	mkdir -p $(SCAN_BUILD)
	ODB=$(SCAN_TOP_ODB) NETLIST=$(SCAN_BUILD)/tarn_eq.v CHAINS=$@.new ORDER=$(SCAN_BUILD)/tarn_eq.order \
	  LANE_CHAINS=$(SCAN_LANE_CHAINS) \
	  $(PNR_RUN) $(SCAN_SCRIPTS)/write_netlist.tcl > $(SCAN_BUILD)/tarn_eq.trace.log 2>&1 \
	  || { grep -E 'scan trace|Error' $(SCAN_BUILD)/tarn_eq.trace.log; exit 1; }
	grep 'scan trace' $(SCAN_BUILD)/tarn_eq.trace.log
	mv $@.new $@

# The platform models only the RVT cells. The LVT cells act alike, so a copy
# under their names is made beside the build.
SCAN_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_MODELS := $(sort $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_CELLS := $(SCAN_BUILD)/asap7_cells.v

$(SCAN_CELLS): $(SCAN_CELL_MODELS)
	mkdir -p $(SCAN_BUILD)
	{ cat $^; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^; } > $@

SCAN_LANE_FILES = $(SCAN_CELLS) $(1) $(SCAN_TB)/scan_shift_tb.sv
SCAN_TOP_FILES = $(SCAN_CELLS) $(1) $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
  $(SCAN_TB)/tarn_lane_chains.sv $(SCAN_TB)/scan_shift_tb.sv
SCAN_LANE_ARGS := +chains=$(SCAN_LANE_CHAINS)
SCAN_TOP_ARGS := +chains=$(SCAN_TOP_CHAINS) +lane_chains=$(SCAN_LANE_CHAINS)

# shift through every chain of both levels
scan-shift: $(SCAN_LANE_CHAINS) $(SCAN_TOP_CHAINS) $(SCAN_CELLS)
	status=0; \
	echo "== tarn_lane"; \
	$(call simulate_netlist,$(SCAN_BUILD)/shift_tarn_lane.log,scan_shift_tb,,$(call SCAN_LANE_FILES,$(SCAN_BUILD)/tarn_lane.v),$(SCAN_LANE_ARGS)) \
	  || status=1; \
	grep -E '^chain|^scan shift|ERROR|[Ee]rror:' $(SCAN_BUILD)/shift_tarn_lane.log; \
	echo "== tarn_eq"; \
	$(call simulate_netlist,$(SCAN_BUILD)/shift_tarn_eq.log,scan_shift_tb,SCAN_TOP,$(call SCAN_TOP_FILES,$(SCAN_BUILD)/tarn_eq.v),$(SCAN_TOP_ARGS)) \
	  || status=1; \
	grep -E '^chain|^scan shift|ERROR|[Ee]rror:' $(SCAN_BUILD)/shift_tarn_eq.log; \
	exit $$status

# A broken copy of each netlist must fail on its broken chain alone: the lane
# loses a stage in one chain, and the top has a rising-edge flop moved ahead
# of a falling-edge one. The expected lengths stay those of the intact trace.
# The top's chain must hold both edges: with the SRAM write registers behind
# their own gate, only chains 52, 54 and 60 of the ungated region still do.
SCAN_SELFTEST_LANE_CHAIN ?= 2
SCAN_SELFTEST_TOP_CHAIN ?= 52

# $(call scan_expect_failure,NAME,CHAIN,CHAINS)
define scan_expect_failure
	log=$(SCAN_BUILD)/selftest_$(1).log; \
	if [ $$simulated = 0 ]; then echo "$(1): the shift passed a broken netlist"; exit 1; fi; \
	grep -E '^chain.*FAIL|^scan shift' $$log; \
	grep -qE '^chain +$(2) .*FAIL' $$log || { echo "$(1): chain $(2) did not fail"; exit 1; }; \
	grep -q "^scan shift: $$(( $(3) - 1 )) of $(3) chains pass" $$log \
	  || { echo "$(1): other chains failed too"; exit 1; }; \
	echo "$(1): failed as expected"
endef

scan-shift-selftest: $(SCAN_LANE_CHAINS) $(SCAN_TOP_CHAINS) $(SCAN_CELLS)
	$(PYTHON) $(SCAN_SCRIPTS)/break_chain.py --netlist $(SCAN_BUILD)/tarn_lane.v \
	  --order $(SCAN_BUILD)/tarn_lane.order --chain $(SCAN_SELFTEST_LANE_CHAIN) --fault skip \
	  --out $(SCAN_BUILD)/selftest_lane_skip.v
	simulated=0; \
	$(call simulate_netlist,$(SCAN_BUILD)/selftest_lane_skip.log,scan_shift_tb,,$(call SCAN_LANE_FILES,$(SCAN_BUILD)/selftest_lane_skip.v),$(SCAN_LANE_ARGS)) \
	  || simulated=$$?; \
	$(call scan_expect_failure,lane_skip,$(SCAN_SELFTEST_LANE_CHAIN),6)
	$(PYTHON) $(SCAN_SCRIPTS)/break_chain.py --netlist $(SCAN_BUILD)/tarn_eq.v \
	  --order $(SCAN_BUILD)/tarn_eq.order --chain $(SCAN_SELFTEST_TOP_CHAIN) --fault swap \
	  --out $(SCAN_BUILD)/selftest_top_swap.v
	simulated=0; \
	$(call simulate_netlist,$(SCAN_BUILD)/selftest_top_swap.log,scan_shift_tb,SCAN_TOP,$(call SCAN_TOP_FILES,$(SCAN_BUILD)/selftest_top_swap.v),$(SCAN_TOP_ARGS)) \
	  || simulated=$$?; \
	$(call scan_expect_failure,top_swap,$(SCAN_SELFTEST_TOP_CHAIN),96)

# scan_clk at every clock pin in shift mode
SCAN_LIB_VT ?= LVT RVT
SCAN_LANE_LIB ?= $(SCAN_PROJECT)/build/tarn_lane/views/tarn_lane_slow.lib
SCAN_TOP_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(SCAN_LANE_LIB)
SCAN_CLOCK_CHECK = FLOW_HOME=$(FLOW_HOME) LIB_VT="$(SCAN_LIB_VT)" $(PNR_RUN) $(SCAN_SCRIPTS)/check_shift_clock.tcl

scan-clock-check: $(SCAN_LANE_ODB) $(SCAN_TOP_ODB)
	mkdir -p $(SCAN_BUILD)
	status=0; \
	echo "== tarn_lane"; \
	ODB=$(SCAN_LANE_ODB) SDC=$(SCAN_PROJECT)/constraints/tarn_lane.shift.sdc \
	  $(SCAN_CLOCK_CHECK) > $(SCAN_BUILD)/clock_tarn_lane.log 2>&1 || status=1; \
	grep -E '^(pass|FAIL)  |^        |Error' $(SCAN_BUILD)/clock_tarn_lane.log; \
	echo "== tarn_eq"; \
	ODB=$(SCAN_TOP_ODB) SDC=$(SCAN_PROJECT)/constraints/tarn_eq.shift.sdc MACRO_LIBS="$(SCAN_TOP_MACRO_LIBS)" \
	  $(SCAN_CLOCK_CHECK) > $(SCAN_BUILD)/clock_tarn_eq.log 2>&1 || status=1; \
	grep -E '^(pass|FAIL)  |^        |Error' $(SCAN_BUILD)/clock_tarn_eq.log; \
	exit $$status

# With every gate's test enable and enable held low, no flop behind a gate
# may see scan_clk, and the check must say so.
scan-clock-check-selftest: $(SCAN_TOP_ODB)
	mkdir -p $(SCAN_BUILD)
	{ cat $(SCAN_PROJECT)/constraints/tarn_eq.shift.sdc; \
	  echo 'set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE || lib_pin_name == ENA"]'; \
	} > $(SCAN_BUILD)/selftest_gates_shut.sdc
	if ODB=$(SCAN_TOP_ODB) SDC=$(SCAN_BUILD)/selftest_gates_shut.sdc MACRO_LIBS="$(SCAN_TOP_MACRO_LIBS)" \
	  $(SCAN_CLOCK_CHECK) > $(SCAN_BUILD)/selftest_gates_shut.log 2>&1; then \
	  echo "gates_shut: the check passed"; exit 1; fi
	grep -E '^(pass|FAIL)  |^        |Error' $(SCAN_BUILD)/selftest_gates_shut.log
	grep -q '^FAIL  scan_clk misses' $(SCAN_BUILD)/selftest_gates_shut.log
	@echo "gates_shut: failed as expected"
