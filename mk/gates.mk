GATES_PROJECT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(GATES_PROJECT)/tools/simulator.mk

FLOW_HOME ?= /opt/orfs/flow

GATES_BUILD := $(GATES_PROJECT)/build/gate_check
GATES_RUNS := workload idle grants runt b2b config backpressure align gatereset resets minreset count

# the clock gates are kit cells, the SRAMs the model that replaces the written word
GATES_RTL ?= $(sort $(wildcard $(GATES_PROJECT)/rtl/*.sv))
GATES_FILES = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
  $(GATES_PROJECT)/tb/power/fakeram_256x128.v $(GATES_RTL) \
  $(GATES_PROJECT)/tb/tarn_eq_tb.sv $(GATES_PROJECT)/tb/tarn_eq_gates_tb.sv

.PHONY: gate-check gate-check-selftest

# every regional gate's enable against its rule, in each run of the bench
gate-check:
	mkdir -p $(GATES_BUILD)
	status=0; \
	for run in $(GATES_RUNS); do \
	  $(call simulate_netlist,$(GATES_BUILD)/$$run.log,tarn_eq_gates_tb,,$(GATES_FILES),+test=$$run +period_ns=0.941) \
	    || status=1; \
	  grep -q '^BENCH PASS' $(GATES_BUILD)/$$run.log || status=1; \
	  echo "$$run: $$(grep -m1 -E '^BENCH (PASS|FAIL)' $(GATES_BUILD)/$$run.log) $$(grep -m1 '^gates:' $(GATES_BUILD)/$$run.log)"; \
	done; \
	exit $$status

# Each enable flop held at one value from a cycle inside or between the idle
# run's bursts must fail the run on that gate.
GATES_SELFTESTS := engine_open:2000:u_engine_gate sram_open:3000:u_sram_gate lane5_open:2000:u_lane_gate5 \
  lane2_closed:500:u_lane_gate2 engine_closed:500:u_engine_gate

gate-check-selftest:
	mkdir -p $(GATES_BUILD)
	for test in $(GATES_SELFTESTS); do \
	  name=$${test%%:*}; rest=$${test#*:}; from=$${rest%%:*}; gate=$${rest#*:}; \
	  log=$(GATES_BUILD)/selftest_$$name.log; \
	  if $(call simulate_netlist,$$log,tarn_eq_gates_tb,,$(GATES_FILES),+test=idle +period_ns=0.941 +gate_selftest=$$name +gate_selftest_from=$$from); then \
	    echo "$$name: the run passed"; exit 1; fi; \
	  grep -m1 "^BENCH FAIL cycle $$from: $$gate enable" $$log \
	    || { echo "$$name: no failure of $$gate in cycle $$from"; exit 1; }; \
	done
	@echo "gate-check-selftest: every held enable failed its run"
