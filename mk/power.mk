POWER_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(POWER_PROJECT)/tools/tools.mk
include $(POWER_PROJECT)/tools/simulator.mk
include $(POWER_PROJECT)/tools/activity.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

POWER_BUILD ?= $(POWER_PROJECT)/build/power
POWER_REPORT := $(POWER_BUILD)/power_ratio.rpt
POWER_RATIO := $(POWER_PROJECT)/scripts/power_ratio.py
POWER_TB := $(POWER_PROJECT)/tb/power

# final layouts
POWER_LANE_RESULTS ?= $(POWER_PROJECT)/build/tarn_lane/results/asap7/tarn_lane/base
POWER_TOP_RESULTS ?= $(POWER_PROJECT)/build/tarn_eq/results/asap7/tarn_eq/base
POWER_LANE_ODB ?= $(POWER_LANE_RESULTS)/6_final.odb
POWER_LANE_SPEF ?= $(POWER_LANE_RESULTS)/6_final.spef
POWER_TOP_ODB ?= $(POWER_TOP_RESULTS)/6_final.odb
POWER_TOP_SPEF ?= $(POWER_TOP_RESULTS)/6_final.spef
POWER_LANE_LIB ?= $(POWER_PROJECT)/build/tarn_lane/views/tarn_lane_typical.lib
POWER_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

POWER_CORNER ?= TT
POWER_LIB_VT ?= LVT RVT
POWER_LIMIT_PCT ?= 15
POWER_SIM_SECONDS ?= 1800
POWER_LANES := u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7

# Every pin on a signal net takes its net's activity, so a pin without one
# means that netlist, layout and activity disagree, and the power tool would
# give it a guessed default that can outweigh the whole idle figure.
POWER_MIN_ANNOTATED_PCT ?= 100

.PHONY: power-ratio power-ratio-selftest

# a failure before the report leaves a report that says so
power_fail = { printf 'Idle-power ratio of tarn_eq, final netlists\n\nFAIL %s\n' "$(1)" > $(POWER_REPORT); \
  echo "FAIL $(1)"; exit 1; }

# The final databases come from the layout targets, which these targets
# leave alone, because a rebuild would restart the layout.
$(POWER_LANE_ODB) $(POWER_TOP_ODB) $(POWER_LANE_SPEF) $(POWER_TOP_SPEF) $(POWER_LANE_LIB):
	@mkdir -p $(POWER_BUILD)
	@$(call power_fail,no $@: run the level's final layout first)

# netlists without physical cells, and the pins on every net
$(POWER_BUILD)/%.pins: | $(POWER_BUILD)
	ODB=$(ODB) NETLIST=$(POWER_BUILD)/$*.v PINS=$@.new \
	  $(PNR_RUN) $(POWER_PROJECT)/flow/common/power_netlist.tcl > $(POWER_BUILD)/$*.netlist.log 2>&1 \
	  || { tail -5 $(POWER_BUILD)/$*.netlist.log; $(call power_fail,no netlist of $*); }
	grep '^power netlist' $(POWER_BUILD)/$*.netlist.log
	mv $@.new $@

# the database a netlist came from, rewritten only when another one is named
$(POWER_BUILD)/%.source: FORCE | $(POWER_BUILD)
	echo "$(ODB)" | cmp -s - $@ || echo "$(ODB)" > $@

$(POWER_BUILD)/tarn_lane.pins $(POWER_BUILD)/tarn_lane.source: ODB = $(POWER_LANE_ODB)
$(POWER_BUILD)/tarn_lane.pins: $(POWER_LANE_ODB) $(POWER_BUILD)/tarn_lane.source $(POWER_PROJECT)/flow/common/power_netlist.tcl
$(POWER_BUILD)/tarn_eq.pins $(POWER_BUILD)/tarn_eq.source: ODB = $(POWER_TOP_ODB)
$(POWER_BUILD)/tarn_eq.pins: $(POWER_TOP_ODB) $(POWER_BUILD)/tarn_eq.source $(POWER_PROJECT)/flow/common/power_netlist.tcl

.PHONY: FORCE
FORCE:

$(POWER_BUILD):
	mkdir -p $@

# The platform models only the RVT cells. The LVT cells act alike, so a copy
# under their names is made beside the build.
POWER_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
POWER_CELLS := $(POWER_BUILD)/asap7_cells.v

$(POWER_CELLS): $(POWER_CELL_MODELS) | $(POWER_BUILD)
	{ cat $^; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^; } > $@

# gate-level runs of the bench
POWER_NETLISTS := $(POWER_BUILD)/tarn_eq.pins $(POWER_BUILD)/tarn_lane.pins
POWER_SOURCES := $(POWER_TB)/fakeram_256x128.v $(POWER_PROJECT)/tb/tarn_eq_tb.sv $(POWER_TB)/power_tb.sv
POWER_FILES := $(POWER_CELLS) $(POWER_BUILD)/tarn_eq.v $(POWER_BUILD)/tarn_lane.v $(POWER_SOURCES)

# whole run, checked by the bench, which gives the window
$(POWER_BUILD)/check_%.log: $(POWER_NETLISTS) $(POWER_CELLS) $(POWER_SOURCES)
	cd $(POWER_PROJECT) && timeout $(POWER_SIM_SECONDS) \
	  $(call simulate_netlist,$@.new,power_tb,,$(POWER_FILES),+test=$*) \
	  || { tail -5 $@.new; $(call power_fail,the $* run of the netlists failed or timed out); }
	$(PYTHON) $(POWER_RATIO) window $@.new $* || $(call power_fail,no $* window)
	mv $@.new $@

# the same run again, with activity from the window's first edge, ended ahead of its last
$(POWER_BUILD)/%.saif: $(POWER_BUILD)/check_%.log
	window=$$($(PYTHON) $(POWER_RATIO) window $< $*) || $(call power_fail,no $* window); \
	set -- $$window; \
	echo "$* window: activity from $$1 ps, run ends 1 ps before $$2 ns"; \
	cd $(POWER_PROJECT) && timeout $(POWER_SIM_SECONDS) \
	  $(call simulate_activity,$(POWER_BUILD)/activity_$*.log,power_tb,$(POWER_FILES),+test=$* +power_end_ns=$$2,$@.new,power_tb.bench.dut,$$1) \
	  || { tail -5 $(POWER_BUILD)/activity_$*.log; $(call power_fail,the $* activity run failed or timed out); }
	mv $@.new $@

# power sessions
POWER_SESSION = FLOW_HOME=$(FLOW_HOME) CORNER=$(POWER_CORNER) LIB_VT="$(POWER_LIB_VT)" $(PNR_RUN) \
  $(POWER_PROJECT)/flow/common/power.tcl
POWER_TOP_SESSION = ODB=$(POWER_TOP_ODB) SPEF=$(POWER_TOP_SPEF) SDC=$(POWER_PROJECT)/constraints/tarn_eq.func.sdc \
  MACRO_LIBS="$(POWER_SRAM_LIB) $(POWER_LANE_LIB)" MACROS="fakeram_256x128 tarn_lane" PORT_LOAD= $(POWER_SESSION)
# the top counts the wires and pins beyond a lane's ports, so they carry no load of their own
POWER_LANE_SESSION = ODB=$(POWER_LANE_ODB) SPEF=$(POWER_LANE_SPEF) SDC=$(POWER_PROJECT)/constraints/tarn_lane.func.sdc \
  MACRO_LIBS= MACROS= PORT_LOAD=0 $(POWER_SESSION)

# Power of each window from the runs in DIR: the windows and the activity
# of every level are checked first, then the top and each lane are taken in a
# session of their own, and the report closes on whatever failed.
#
# $(call power_evaluate,DIR,TOP_PINS,LANE_PINS)
define power_evaluate
	rm -rf $(1)/pins $(1)/power $(1)/faults.txt $(1)/power_ratio.rpt
	mkdir -p $(1)/pins $(1)/power
	for test in workload idle; do \
	  $(PYTHON) $(POWER_RATIO) window $(1)/check_$$test.log $$test > /dev/null 2>> $(1)/faults.txt \
	    || { echo "window: no $$test window" >> $(1)/faults.txt; continue; }; \
	  $(PYTHON) $(POWER_RATIO) pins --saif $(1)/$$test.saif --prefix $(1)/pins/$$test \
	    --scope tarn_eq power_tb/bench/dut $(2) \
	    $(foreach lane,$(POWER_LANES),--scope $(lane) power_tb/bench/dut/$(lane) $(3)) \
	    2>> $(1)/faults.txt || echo "pins: no $$test activity by pin" >> $(1)/faults.txt; \
	done
	if [ ! -s $(1)/faults.txt ]; then \
	  for test in workload idle; do \
	    for scope in tarn_eq $(POWER_LANES); do \
	      run="SAIF=$(1)/pins/$$test.$$scope.saif SCOPE=$$scope OUT=$(1)/power/$$test.$$scope"; \
	      if [ $$scope = tarn_eq ]; then \
	        env $$run $(POWER_TOP_SESSION) > $(1)/power/$$test.$$scope.log 2>&1; \
	      else \
	        env $$run $(POWER_LANE_SESSION) > $(1)/power/$$test.$$scope.log 2>&1; \
	      fi \
	      || echo "power: the $$test session of $$scope failed: $$(grep -m 1 -E '^Error|ERROR' $(1)/power/$$test.$$scope.log)" \
	        >> $(1)/faults.txt; \
	    done; \
	  done; \
	fi
	$(PYTHON) $(POWER_RATIO) report --dir $(1) --out $(1)/power_ratio.rpt --faults $(1)/faults.txt \
	  --limit $(POWER_LIMIT_PCT) --min-annotated $(POWER_MIN_ANNOTATED_PCT) --corner $(POWER_CORNER) \
	  --vt "$(POWER_LIB_VT)" --input "top database" $(POWER_TOP_ODB) --input "top parasitics" $(POWER_TOP_SPEF) \
	  --input "lane database" $(POWER_LANE_ODB) --input "lane parasitics" $(POWER_LANE_SPEF)
endef

POWER_INPUTS := $(POWER_BUILD)/check_workload.log $(POWER_BUILD)/check_idle.log \
  $(POWER_BUILD)/workload.saif $(POWER_BUILD)/idle.saif
POWER_EVALUATE_DEPS := $(POWER_INPUTS) $(POWER_NETLISTS) $(POWER_RATIO) $(POWER_PROJECT)/flow/common/power.tcl \
  $(POWER_TOP_SPEF) $(POWER_LANE_SPEF) $(POWER_LANE_LIB)

power-ratio: $(POWER_EVALUATE_DEPS)
	$(call power_evaluate,$(POWER_BUILD),$(POWER_BUILD)/tarn_eq.pins,$(POWER_BUILD)/tarn_lane.pins)

# the same steps on inputs laid out in POWER_CASE by the self-test
POWER_CASE ?=
POWER_CASE_TOP_PINS ?= $(POWER_BUILD)/tarn_eq.pins

.PHONY: power-evaluate
power-evaluate:
	$(call power_evaluate,$(POWER_CASE),$(POWER_CASE_TOP_PINS),$(POWER_BUILD)/tarn_lane.pins)

# Each bad input must fail, and its report must close on the expected fault:
# a lane database that is missing, a netlist run that outlasts its time, a
# run that the bench failed, a window the bench did not give, an activity
# file cut short, a pin list that covers half the top, a lane SPEF cut short,
# an idle window that is in fact the full-load one, and a power report that
# lacks a group.
POWER_SELFTEST := $(POWER_BUILD)/selftest
POWER_CASE_MAKE = $(MAKE) --no-print-directory -f $(POWER_PROJECT)/mk/power.mk power-evaluate

# $(call power_case,NAME)
power_case = rm -rf $(POWER_SELFTEST)/$(1) && mkdir -p $(POWER_SELFTEST)/$(1) && \
  cp $(POWER_INPUTS) $(POWER_BUILD)/activity_workload.log $(POWER_BUILD)/activity_idle.log $(POWER_SELFTEST)/$(1)/

# $(call power_expect,NAME,FAULT)
power_expect = if [ $$status = 0 ]; then echo "$(1): power-ratio passed a bad input"; exit 1; fi; \
  tail -1 $(POWER_SELFTEST)/$(1)/power_ratio.rpt; \
  tail -1 $(POWER_SELFTEST)/$(1)/power_ratio.rpt | grep -q -- "$(2)" \
    || { echo "$(1): the report does not name the fault '$(2)'"; exit 1; }; \
  echo "$(1): failed as expected"

power-ratio-selftest: $(POWER_EVALUATE_DEPS)
	rm -rf $(POWER_SELFTEST)/no_database
	status=0; $(MAKE) --no-print-directory -f $(POWER_PROJECT)/mk/power.mk power-ratio POWER_BUILD=$(POWER_SELFTEST)/no_database \
	  POWER_LANE_ODB=$(POWER_SELFTEST)/no_database/6_final.odb > $(POWER_SELFTEST)/no_database.log 2>&1 || status=$$?; \
	$(call power_expect,no_database,no $(POWER_SELFTEST)/no_database/6_final.odb: run the level's final layout first)
	rm -rf $(POWER_SELFTEST)/timeout
	status=0; $(MAKE) --no-print-directory -f $(POWER_PROJECT)/mk/power.mk power-ratio POWER_BUILD=$(POWER_SELFTEST)/timeout \
	  POWER_SIM_SECONDS=2 > $(POWER_SELFTEST)/timeout.log 2>&1 || status=$$?; \
	$(call power_expect,timeout,the workload run of the netlists failed or timed out)
	$(call power_case,bench_fail)
	sed -i 's/^BENCH PASS$$/BENCH FAIL cycle 2000: expected sym_data 0, got 1/' $(POWER_SELFTEST)/bench_fail/check_idle.log
	status=0; $(POWER_CASE_MAKE) POWER_CASE=$(POWER_SELFTEST)/bench_fail > $(POWER_SELFTEST)/bench_fail.log 2>&1 || status=$$?; \
	$(call power_expect,bench_fail,idle: the run failed: BENCH FAIL cycle 2000)
	$(call power_case,no_window)
	sed -i '/^FIGURE idle_end_ns /d' $(POWER_SELFTEST)/no_window/check_idle.log
	status=0; $(POWER_CASE_MAKE) POWER_CASE=$(POWER_SELFTEST)/no_window > $(POWER_SELFTEST)/no_window.log 2>&1 || status=$$?; \
	$(call power_expect,no_window,gives idle_end_ns 0 times)
	$(call power_case,cut_activity)
	head -n $$(( $$(wc -l < $(POWER_BUILD)/idle.saif) / 2 )) $(POWER_BUILD)/idle.saif > $(POWER_SELFTEST)/cut_activity/idle.saif
	status=0; $(POWER_CASE_MAKE) POWER_CASE=$(POWER_SELFTEST)/cut_activity > $(POWER_SELFTEST)/cut_activity.log 2>&1 || status=$$?; \
	$(call power_expect,cut_activity,idle.saif: the file ends inside)
	$(call power_case,half_pins)
	awk 'NR % 2' $(POWER_BUILD)/tarn_eq.pins > $(POWER_SELFTEST)/half_pins/tarn_eq.pins
	status=0; $(POWER_CASE_MAKE) POWER_CASE=$(POWER_SELFTEST)/half_pins POWER_CASE_TOP_PINS=$(POWER_SELFTEST)/half_pins/tarn_eq.pins \
	  > $(POWER_SELFTEST)/half_pins.log 2>&1 || status=$$?; \
	$(call power_expect,half_pins,full load tarn_eq: [0-9.]*% of pins annotated)
	$(call power_case,cut_spef)
	head -c $$(( $$(stat -c %s $(POWER_LANE_SPEF)) / 2 )) $(POWER_LANE_SPEF) > $(POWER_SELFTEST)/cut_spef/tarn_lane.spef
	status=0; $(POWER_CASE_MAKE) POWER_CASE=$(POWER_SELFTEST)/cut_spef POWER_LANE_SPEF=$(POWER_SELFTEST)/cut_spef/tarn_lane.spef \
	  > $(POWER_SELFTEST)/cut_spef.log 2>&1 || status=$$?; \
	$(call power_expect,cut_spef,power: the workload session of u_lane0 failed)
	$(call power_case,idle_busy)
	cp $(POWER_BUILD)/workload.saif $(POWER_SELFTEST)/idle_busy/idle.saif
	cd $(POWER_SELFTEST)/idle_busy && \
	  start=$$(sed -n 's/^FIGURE busy_start_ns //p' check_workload.log) && end=$$(sed -n 's/^FIGURE busy_end_ns //p' check_workload.log) && \
	  sed -i -e "s/^FIGURE idle_start_ns .*/FIGURE idle_start_ns $$start/" -e "s/^FIGURE idle_end_ns .*/FIGURE idle_end_ns $$end/" check_idle.log && \
	  sed 's/^case workload: /case idle: /' activity_workload.log > activity_idle.log
	status=0; $(POWER_CASE_MAKE) POWER_CASE=$(POWER_SELFTEST)/idle_busy > $(POWER_SELFTEST)/idle_busy.log 2>&1 || status=$$?; \
	$(call power_expect,idle_busy,idle power is 100.00% of full load)
	rm -rf $(POWER_SELFTEST)/no_group && cp -r $(POWER_SELFTEST)/idle_busy $(POWER_SELFTEST)/no_group
	$(PYTHON) -c 'import json, sys; path = sys.argv[1]; data = json.load(open(path)); del data["Sequential"]; json.dump(data, open(path, "w"))' \
	  $(POWER_SELFTEST)/no_group/power/idle.u_lane3.groups.json
	status=0; $(PYTHON) $(POWER_RATIO) report --dir $(POWER_SELFTEST)/no_group --out $(POWER_SELFTEST)/no_group/power_ratio.rpt \
	  --limit $(POWER_LIMIT_PCT) > $(POWER_SELFTEST)/no_group.log 2>&1 || status=$$?; \
	$(call power_expect,no_group,idle.u_lane3.groups.json has no Sequential group)
