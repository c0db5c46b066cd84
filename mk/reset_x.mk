RESET_X_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(RESET_X_PROJECT)/tools/simulator.mk

FLOW_HOME ?= /opt/orfs/flow

RESET_X_BUILD := $(RESET_X_PROJECT)/build/reset_x
RESET_X_TB := $(RESET_X_PROJECT)/tb/reset_x/reset_x_tb.sv
RESET_X_RTL ?= $(sort $(wildcard $(RESET_X_PROJECT)/rtl/*.sv))

# the clock gates and root multiplexers are kit cells, the SRAMs the platform's model
RESET_X_KIT := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
RESET_X_FILES = $(RESET_X_KIT) $(1) $(RESET_X_TB)
RESET_X_VERDICT = $(PYTHON) $(RESET_X_PROJECT)/scripts/reset_x_verdict.py \
  --misses $(RESET_X_PROJECT)/tests/listed/reset_x_misses.txt
PYTHON ?= python3

.PHONY: reset-x reset-x-selftest

# four-state run of the RTL from unknown registers through both resets
reset-x:
	mkdir -p $(RESET_X_BUILD)
	$(call simulate_netlist,$(RESET_X_BUILD)/reset_x.log,reset_x_tb,,$(call RESET_X_FILES,$(RESET_X_RTL)),); \
	grep -E '^reset-x|^ERROR|^FATAL' $(RESET_X_BUILD)/reset_x.log; \
	$(RESET_X_VERDICT) $(RESET_X_BUILD)/reset_x.log

# A copy of the RTL whose report transmitter keeps busy, the flop behind
# m_axis_tvalid, out of the reset must fail on that output.
RESET_X_BROKEN := $(RESET_X_BUILD)/no_valid_reset
RESET_X_BROKEN_LOG := $(RESET_X_BUILD)/selftest_no_valid_reset.log

reset-x-selftest:
	rm -rf $(RESET_X_BROKEN)
	mkdir -p $(RESET_X_BROKEN)
	cp $(RESET_X_RTL) $(RESET_X_BROKEN)/
	sed -i "/busy <= 1'b0;/d" $(RESET_X_BROKEN)/tarn_axis_tx.sv
	if cmp -s $(RESET_X_PROJECT)/rtl/tarn_axis_tx.sv $(RESET_X_BROKEN)/tarn_axis_tx.sv; then \
	  echo "no_valid_reset: the edit left tarn_axis_tx.sv unchanged"; exit 1; fi
	$(call simulate_netlist,$(RESET_X_BROKEN_LOG),reset_x_tb,,$(call RESET_X_FILES,$(addprefix $(RESET_X_BROKEN)/,$(notdir $(RESET_X_RTL)))),); \
	grep -m 3 '^ERROR' $(RESET_X_BROKEN_LOG); \
	grep -E '^reset-x|^FATAL' $(RESET_X_BROKEN_LOG); \
	if $(RESET_X_VERDICT) $(RESET_X_BROKEN_LOG); then echo "no_valid_reset: the reset run passed"; exit 1; fi
	$(RESET_X_VERDICT) $(RESET_X_BROKEN_LOG) | grep -q 'FAIL: unknown m_axis_tvalid' \
	  || { echo "no_valid_reset: the first unlisted failure is not m_axis_tvalid unknown"; exit 1; }
	grep -q '^reset-x: m_axis_tvalid unknown' $(RESET_X_BROKEN_LOG) \
	  || { echo "no_valid_reset: m_axis_tvalid was never unknown"; exit 1; }
	! grep -E '^reset-x: [a-z_]+ unknown' $(RESET_X_BROKEN_LOG) | grep -v -e m_axis_tvalid -e 's_axis_tready unknown in 1 samples' \
	  || { echo "no_valid_reset: other outputs failed too"; exit 1; }
	@echo "no_valid_reset: failed as expected"
