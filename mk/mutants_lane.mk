MUTANT_PROOFS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

PYTHON ?= python3
YOSYS ?= yosys
SBY ?= sby

MUTANT_PROOFS_BUILD := $(MUTANT_PROOFS_PROJECT)/build/mutant_proofs
MUTANT_PROOFS_RTL := $(sort $(wildcard $(MUTANT_PROOFS_PROJECT)/rtl/*.sv))
MUTANT_PROOFS_CELLS := $(MUTANT_PROOFS_PROJECT)/tests/formal/lane_kit_cells.v
MUTANT_PROOFS_SBY := tests/formal/lane_start_reset.sby

# $(call mutant_cone,NAME,WIRES,COUNT,ALLOWED)
mutant_cone = $(YOSYS) -q -l $(MUTANT_PROOFS_BUILD)/cone_$(1).log \
  -p "tcl $(MUTANT_PROOFS_PROJECT)/scripts/mutant_lane_cone.tcl $(1) $(2) $(3) $(4) $(MUTANT_PROOFS_RTL) $(MUTANT_PROOFS_CELLS)"

# $(call mutant_sby,TASK)
mutant_sby = cd $(MUTANT_PROOFS_PROJECT) && \
  $(SBY) -f -d $(MUTANT_PROOFS_BUILD)/lane_start_reset_$(1) $(MUTANT_PROOFS_SBY) $(1) > $(MUTANT_PROOFS_BUILD)/lane_start_reset_$(1).log 2>&1

.PHONY: mutant-lane-proofs mutant-lane-proofs-selftest mutant-lane-proofs-copy

mutant-lane-proofs-copy:
	mkdir -p $(MUTANT_PROOFS_BUILD)
	$(PYTHON) $(MUTANT_PROOFS_PROJECT)/scripts/mutant_lane_mutate.py \
	  --rtl $(MUTANT_PROOFS_PROJECT)/rtl/tarn_lane.sv --out $(MUTANT_PROOFS_BUILD)/mutant_103/tarn_lane.sv

# The lanes' upd_valid must reach no output of the top, and start_stage only
# sym_burst_start. The copy whose start_stage takes no reset must then drive
# sym_burst_start exactly as the RTL does after every reset of the minimum
# length, and a burst start must still reach that output.
mutant-lane-proofs: mutant-lane-proofs-copy
	status=0; \
	$(call mutant_cone,upd_valid,u_lane*.upd_valid,8,none) || status=1; \
	$(call mutant_cone,start_stage,u_lane*.start_stage,8,sym_burst_start) || status=1; \
	$(call mutant_sby,proof) || status=1; \
	grep -h 'DONE\|failed assertion' $(MUTANT_PROOFS_BUILD)/lane_start_reset_proof.log; \
	$(call mutant_sby,reach) || status=1; \
	grep -h 'DONE\|failed\|reached cover' $(MUTANT_PROOFS_BUILD)/lane_start_reset_reach.log; \
	grep -qx 'PASS.*' $(MUTANT_PROOFS_BUILD)/lane_start_reset_proof/status || status=1; \
	grep -qx 'PASS.*' $(MUTANT_PROOFS_BUILD)/lane_start_reset_reach/status || status=1; \
	if [ $$status = 0 ]; then echo "mutant-lane-proofs: PASS"; else echo "mutant-lane-proofs: FAIL"; fi; \
	exit $$status

# Lane 0's sym_burst_start reaches an output, so the cone query must fail on
# it. A reset of two cycles leaves power-up values in start_stage, so the
# proof must fail on it with a counterexample, and not on a time-out.
mutant-lane-proofs-selftest: mutant-lane-proofs-copy
	status=0; \
	if $(call mutant_cone,selftest,u_lane0.sym_burst_start,1,none); then \
	  echo "selftest: the cone query passed on a signal that reaches an output"; status=1; \
	elif ! grep -qx 'selftest: FAIL, reaches sym_burst_start' $(MUTANT_PROOFS_BUILD)/cone_selftest.log; then \
	  echo "selftest: the cone query failed for another reason"; status=1; \
	fi; \
	$(call mutant_sby,short) || status=1; \
	grep -h 'DONE\|failed assertion' $(MUTANT_PROOFS_BUILD)/lane_start_reset_short.log; \
	grep -qx 'FAIL.*' $(MUTANT_PROOFS_BUILD)/lane_start_reset_short/status || status=1; \
	if [ $$status = 0 ]; then echo "mutant-lane-proofs-selftest: PASS"; else echo "mutant-lane-proofs-selftest: FAIL"; fi; \
	exit $$status
