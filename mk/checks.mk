CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_PROJECT)/tools/tools.mk

EQUIVALENCE_MK ?= $(CHECKS_PROJECT)/tools/equivalence.mk
include $(EQUIVALENCE_MK)

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

CHECKS_BUILD := $(CHECKS_PROJECT)/build/checks
CHECK_LANE_BUILD := $(CHECKS_PROJECT)/build/tarn_lane
CHECK_LANE_RESULTS := $(CHECK_LANE_BUILD)/results/asap7/tarn_lane/base
CHECK_LANE_MAKE = $(MAKE) --no-print-directory -f $(CHECKS_PROJECT)/mk/flow_lane.mk

.PHONY: lane-global-place lane-gp-check lane-floorplan-check top-floorplan-check floorplan-check-selftest \
  lane-sdc-check top-sdc-check shift-exception-check shift-exception-check-selftest

# Global placement alone, in a make that reads the lane's flow first, so that
# its inputs and settings are those of the full flow.
lane-global-place:
	$(CHECK_LANE_MAKE) -f $(CHECKS_PROJECT)/mk/checks.mk lane-global-place-stage

ifdef LANE_ORFS
.PHONY: lane-global-place-stage
lane-global-place-stage: $(LANE_INPUTS)
	$(LANE_ORFS) 3_3_place_gp
endif

# stage checks
LANE_STAGE_SDCS ?= $(CHECKS_PROJECT)/constraints/tarn_lane.sdc \
  $(CHECKS_PROJECT)/constraints/tarn_lane.func.sdc \
  $(CHECKS_PROJECT)/constraints/tarn_lane.shift.sdc

lane-gp-check: lane-global-place
	mkdir -p $(CHECKS_BUILD)
	status=0; \
	for sdc in $(LANE_STAGE_SDCS); do \
	  log=$(CHECKS_BUILD)/gp_$$(basename $$sdc .sdc).log; \
	  echo "== $$(basename $$sdc)"; \
	  ODB=$(CHECK_LANE_RESULTS)/3_3_place_gp.odb SDC=$$sdc STAGE=global LIB_VT="LVT RVT" FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_RUN) $(CHECKS_PROJECT)/flow/common/check_stage.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL)  |^        |^check_stage|ERROR' $$log; \
	done; \
	exit $$status

# floorplan and scan targets
CHECK_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LANE_LEFS := $(CHECK_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(CHECK_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef

# The lane's placed DEF comes from its flow unless LANE_CHECK_DEF names one.
LANE_CHECK_DEF ?=

lane-floorplan-check:
	$(if $(LANE_CHECK_DEF),,$(CHECK_LANE_MAKE) lane-place-def)
	$(PYTHON) $(CHECKS_PROJECT)/scripts/check_floorplan.py \
	  --def $(or $(LANE_CHECK_DEF),$(CHECK_LANE_BUILD)/tarn_lane.place.def) \
	  --settings $(CHECKS_PROJECT)/flow/tarn_lane/config.mk --settings $(CHECK_LANE_BUILD)/outline.mk \
	  $(addprefix --lef ,$(CHECK_LANE_LEFS)) \
	  --limits $(CHECKS_PROJECT)/signoff/tarn_lane.limits.toml

# The top's spares against its settings, on a DEF of its placed database.
# The top is placed first unless TOP_CHECK_ODB names a database.
TOP_CHECK_ODB ?=
TOP_CHECK_DEF := $(CHECKS_BUILD)/tarn_eq.place.def
TOP_CHECK_LEFS := $(CHECK_LANE_LEFS) $(CHECK_LEF_DIR)/fakeram_256x128.lef $(CHECK_LANE_BUILD)/views/tarn_lane.lef

top-floorplan-check:
	$(if $(TOP_CHECK_ODB),,$(MAKE) --no-print-directory -f $(CHECKS_PROJECT)/mk/flow_top.mk top-place)
	mkdir -p $(CHECKS_BUILD)
	rm -f $(TOP_CHECK_DEF)
	ODB=$(or $(TOP_CHECK_ODB),$(CHECK_TOP_RESULTS)/3_place.odb) DEF=$(TOP_CHECK_DEF).new \
	  $(PNR_RUN) $(CHECKS_PROJECT)/flow/common/write_def.tcl > $(CHECKS_BUILD)/top_place_def.log 2>&1 \
	  || { tail -5 $(CHECKS_BUILD)/top_place_def.log; exit 1; }
	mv $(TOP_CHECK_DEF).new $(TOP_CHECK_DEF)
	$(PYTHON) $(CHECKS_PROJECT)/scripts/check_floorplan.py --spares-only --def $(TOP_CHECK_DEF) \
	  --settings $(CHECKS_PROJECT)/flow/tarn_eq/config.mk $(addprefix --lef ,$(TOP_CHECK_LEFS))

# Each bad case must fail, and print every line of its .expected file.
FLOORPLAN_CASES := $(CHECKS_PROJECT)/tests/floorplan
FLOORPLAN_LANE := --settings $(FLOORPLAN_CASES)/config.mk --settings $(FLOORPLAN_CASES)/outline.mk \
  --lef $(FLOORPLAN_CASES)/cells.lef
FLOORPLAN_SPARES := --settings $(FLOORPLAN_CASES)/spares.mk

floorplan-check-selftest:
	mkdir -p $(CHECKS_BUILD)
	status=0; \
	expect() { \
	  name=$$1; shift; \
	  log=$(CHECKS_BUILD)/selftest_$$name.log; \
	  if $(PYTHON) $(CHECKS_PROJECT)/scripts/check_floorplan.py "$$@" > $$log 2>&1; then \
	    echo "$$name: the check passed a bad floorplan"; status=1; return; \
	  fi; \
	  missing=0; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" $$log || { echo "$$name: missing '$$line'"; missing=1; }; \
	  done < $(FLOORPLAN_CASES)/$$name.expected; \
	  if [ $$missing = 0 ]; then echo "$$name: failed as expected"; else status=1; cat $$log; fi; \
	}; \
	expect long_chain --def $(FLOORPLAN_CASES)/long_chain.def $(FLOORPLAN_LANE); \
	expect crossed_chains --def $(FLOORPLAN_CASES)/crossed_chains.def $(FLOORPLAN_LANE); \
	expect spare_faults --def $(FLOORPLAN_CASES)/spare_faults.def $(FLOORPLAN_LANE) $(FLOORPLAN_SPARES); \
	expect spare_top --spares-only --def $(FLOORPLAN_CASES)/spare_top.def --lef $(FLOORPLAN_CASES)/cells.lef \
	  $(FLOORPLAN_SPARES); \
	expect spare_plan --spares-only --def $(FLOORPLAN_CASES)/spare_top.def --lef $(FLOORPLAN_CASES)/cells.lef; \
	exit $$status

# Every constraint of the synthesis SDC, exceptions included, must reach the
# SDCs of the floorplan and the placement, which the later stages read.
CHECK_TOP_RESULTS := $(CHECKS_PROJECT)/build/tarn_eq/results/asap7/tarn_eq/base

lane-sdc-check:
	$(CHECK_LANE_MAKE) lane-place
	$(PYTHON) $(CHECKS_PROJECT)/flow/common/check_exceptions.py $(CHECK_LANE_RESULTS)/1_synth.sdc \
	  $(CHECK_LANE_RESULTS)/2_floorplan.sdc $(CHECK_LANE_RESULTS)/3_place.sdc

top-sdc-check:
	$(MAKE) --no-print-directory -f $(CHECKS_PROJECT)/mk/flow_top.mk top-place
	$(PYTHON) $(CHECKS_PROJECT)/flow/common/check_exceptions.py $(CHECK_TOP_RESULTS)/1_synth.sdc \
	  $(CHECK_TOP_RESULTS)/2_floorplan.sdc $(CHECK_TOP_RESULTS)/3_place.sdc

# The shift mode's hold exceptions on the queues' crossings stand only where
# each endpoint is the D input of a scan flop whose enable the mode holds at 1.
# The self-test adds a reset synchronizer's flop, which has no scan twin.
SHIFT_CHECK = ODB=$(CHECK_TOP_RESULTS)/3_place.odb SDC=$(CHECKS_PROJECT)/constraints/tarn_eq.shift.sdc \
  LIB_VT="LVT RVT" FLOW_HOME=$(FLOW_HOME) \
  EXTRA_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(CHECKS_PROJECT)/build/tarn_lane/views/tarn_lane_slow.lib" \
  QUEUES="u_desc_fifo u_config_fifo u_align_fifo u_report_fifo"
SHIFT_CHECK_SCRIPT = $(PNR_RUN) $(CHECKS_PROJECT)/flow/common/check_shift_exceptions.tcl

shift-exception-check:
	mkdir -p $(CHECKS_BUILD)
	$(SHIFT_CHECK) EXTRA_ENDPOINTS= $(SHIFT_CHECK_SCRIPT) > $(CHECKS_BUILD)/shift_exceptions.log 2>&1 || { cat $(CHECKS_BUILD)/shift_exceptions.log; exit 1; }
	grep -E '^(pass|FAIL)' $(CHECKS_BUILD)/shift_exceptions.log

shift-exception-check-selftest:
	mkdir -p $(CHECKS_BUILD)
	if $(SHIFT_CHECK) EXTRA_ENDPOINTS='u_dsp_reset_sync.meta$$_DFF_PN0_/D' $(SHIFT_CHECK_SCRIPT) \
	  > $(CHECKS_BUILD)/shift_exceptions_bad.log 2>&1; then \
	  echo "shift exception check passed a flop without a scan twin"; exit 1; \
	fi
	grep -q '^FAIL' $(CHECKS_BUILD)/shift_exceptions_bad.log && grep -q 'u_dsp_reset_sync.meta.*DFFASRHQN' $(CHECKS_BUILD)/shift_exceptions_bad.log
	echo "shift exception check fails on a flop without a scan twin, as it must"
