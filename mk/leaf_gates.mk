LEAF_GATES_PROJECT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(LEAF_GATES_PROJECT)/tools/simulator.mk

FLOW_HOME ?= /opt/orfs/flow

LEAF_GATES_BUILD := $(LEAF_GATES_PROJECT)/build/leaf_gate_check
LEAF_GATES_RUNS = $(GATES_RUNS)

LEAF_GATES_RTL ?= $(sort $(wildcard $(LEAF_GATES_PROJECT)/rtl/*.sv))
LEAF_GATES_FILES = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
  $(LEAF_GATES_PROJECT)/tb/power/fakeram_256x128.v $(LEAF_GATES_RTL) \
  $(LEAF_GATES_PROJECT)/tb/tarn_eq_tb.sv $(LEAF_GATES_PROJECT)/tests/leaf_gates/tarn_eq_leaf_gates_tb.sv

.PHONY: leaf-gate-check leaf-gate-check-selftest

# the registers behind each leaf gate against ungated ones, in each run of the bench
leaf-gate-check:
	mkdir -p $(LEAF_GATES_BUILD)
	status=0; \
	for run in $(LEAF_GATES_RUNS); do \
	  start=$$(date +%s); \
	  $(call simulate_netlist,$(LEAF_GATES_BUILD)/$$run.log,tarn_eq_leaf_gates_tb,,$(LEAF_GATES_FILES),+test=$$run +period_ns=0.941) \
	    || status=1; \
	  grep -q '^BENCH PASS' $(LEAF_GATES_BUILD)/$$run.log || status=1; \
	  echo "$$run: $$(grep -m1 -E '^BENCH (PASS|FAIL)' $(LEAF_GATES_BUILD)/$$run.log) $$(grep -m1 '^leaf gates:' $(LEAF_GATES_BUILD)/$$run.log) ($$(( $$(date +%s) - start )) s)"; \
	done; \
	exit $$status

# closed self-tests: an enable flop held low from a cycle inside a burst of
# the idle run (cycles 400 to 999 and 5000 to 5599) must fail first on its
# gate's registers, ahead of the rule check in the same cycle. the engine
# moves at the edge that ends cycle 640, so the store gate fails at the
# falling edge in cycle 641, and the first burst's report is written in 1001.
# open self-tests: an enable flop held high from cycle 3000, between the
# bursts, must fail first on its gate's rule.
# entries are name:from:cycle:gate:check
LEAF_GATES_SELFTESTS := window_closed:600:600:u_window_gate:exact \
  store_closed:640:641:u_store_gate:exact report_closed:1001:1001:u_report_gate:exact \
  window_open:3000:3000:u_window_gate:rule \
  store_open:3000:3001:u_store_gate:rule report_open:3000:3000:u_report_gate:rule

leaf-gate-check-selftest:
	mkdir -p $(LEAF_GATES_BUILD)
	for test in $(LEAF_GATES_SELFTESTS); do \
	  name=$${test%%:*}; rest=$${test#*:}; from=$${rest%%:*}; rest=$${rest#*:}; \
	  cycle=$${rest%%:*}; rest=$${rest#*:}; gate=$${rest%%:*}; check=$${rest#*:}; \
	  case "$$check" in \
	    exact) want="$$gate held *, but *";; \
	    rule) want="$$gate passed *, which its rule closes (*";; \
	  esac; \
	  log=$(LEAF_GATES_BUILD)/selftest_$$name.log; \
	  start=$$(date +%s); \
	  if $(call simulate_netlist,$$log,tarn_eq_leaf_gates_tb,,$(LEAF_GATES_FILES),+test=idle +period_ns=0.941 +leaf_selftest=$$name +leaf_selftest_from=$$from); then \
	    echo "$$name: the run passed"; exit 1; fi; \
	  line=$$(grep -m1 '^BENCH FAIL cycle ' $$log); \
	  echo "$$name: $$line ($$(( $$(date +%s) - start )) s)"; \
	  case "$$line" in \
	    "BENCH FAIL cycle $$cycle: "$$want) ;; \
	    *) echo "$$name: the first failure is not the $$check check of $$gate in cycle $$cycle"; exit 1;; \
	  esac; \
	done
	@echo "leaf-gate-check-selftest: every self-test failed on its own gate"
