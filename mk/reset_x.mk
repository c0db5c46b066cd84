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

.PHONY: reset-x reset-x-selftest

# four-state run of the RTL from unknown registers through both resets
reset-x:
	mkdir -p $(RESET_X_BUILD)
	status=0; \
	$(call simulate_netlist,$(RESET_X_BUILD)/reset_x.log,reset_x_tb,,$(call RESET_X_FILES,$(RESET_X_RTL)),) \
	  || status=1; \
	grep -E '^reset-x|^ERROR|^FATAL' $(RESET_X_BUILD)/reset_x.log; \
	grep -q '^reset-x: PASS' $(RESET_X_BUILD)/reset_x.log || status=1; \
	exit $$status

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
	if $(call simulate_netlist,$(RESET_X_BROKEN_LOG),reset_x_tb,,$(call RESET_X_FILES,$(addprefix $(RESET_X_BROKEN)/,$(notdir $(RESET_X_RTL)))),); then \
	  echo "no_valid_reset: the reset run passed"; exit 1; fi
	grep -m 3 '^ERROR' $(RESET_X_BROKEN_LOG)
	grep -E '^reset-x|^FATAL' $(RESET_X_BROKEN_LOG)
	grep -q '^reset-x: m_axis_tvalid unknown' $(RESET_X_BROKEN_LOG) \
	  || { echo "no_valid_reset: m_axis_tvalid was never unknown"; exit 1; }
	! grep -E '^reset-x: [a-z_]+ unknown' $(RESET_X_BROKEN_LOG) | grep -v m_axis_tvalid \
	  || { echo "no_valid_reset: other outputs failed too"; exit 1; }
	grep -q ' 0 wrong$$' $(RESET_X_BROKEN_LOG) \
	  || { echo "no_valid_reset: an output took a wrong value"; exit 1; }
	@echo "no_valid_reset: failed as expected"
