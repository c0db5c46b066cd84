MUTANTS_TOP_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MUTANTS_TOP_BUILD := $(MUTANTS_TOP_PROJECT)/build/mutants_top

.PHONY: mutant-top-proofs mutant-top-proofs-selftest

# survivors of the top's draw that no port can see
mutant-top-proofs:
	$(MUTANTS_TOP_PROJECT)/scripts/mutant_top_lane_sum.sh $(MUTANTS_TOP_BUILD)/lane_sum 2
	$(MUTANTS_TOP_PROJECT)/scripts/mutant_top_mac_valid.sh $(MUTANTS_TOP_BUILD)/mac_valid settled
	$(MUTANTS_TOP_PROJECT)/scripts/mutant_top_head_onu.sh $(MUTANTS_TOP_BUILD)/head_onu used
	$(MUTANTS_TOP_PROJECT)/scripts/mutant_top_back_valid.sh $(MUTANTS_TOP_BUILD)/back_valid 16
	$(MUTANTS_TOP_PROJECT)/scripts/mutant_top_engine_busy.sh $(MUTANTS_TOP_BUILD)/engine_busy busy
	$(MUTANTS_TOP_PROJECT)/scripts/mutant_top_sram_gate.sh $(MUTANTS_TOP_BUILD)/sram_gate on_time
	$(MUTANTS_TOP_PROJECT)/scripts/mutant_top_engine_gate.sh $(MUTANTS_TOP_BUILD)/engine_gate closed

# A bad input passes only where the proof ends on a counterexample or on
# unproven equivalences, never on an error or a time-out.
# $(1): the proof's command line
define mutant_top_disproof
	! $(1) > $(word 2,$(1)).log 2>&1
	grep -q -E 'DONE \(FAIL|ERROR: Found [0-9]+ unproven \$$equiv cells in .equiv_status -assert.' $(word 2,$(1)).log
	@echo "$(notdir $(word 1,$(1))) $(word 3,$(1)): $$(grep -m1 -o -E 'DONE \(FAIL[^)]*\)|ERROR: Found [0-9]+ unproven \$$equiv cells' $(word 2,$(1)).log)"
endef

# Each proof is given an input under which its property is false: bit 13 of
# the sum reaches the rounding, the MAC invariant fails in the cycles after a
# reset, the two engines' steps part between updates, the stale head ONU
# reaches sram_address,
# a core reset of two edges shows the lost reset of u_back, an sram gate
# enable one edge late misses the first read, the engine's registers move at
# open edges, and three idle edges leave a MAC busy.
mutant-top-proofs-selftest:
	$(call mutant_top_disproof,$(MUTANTS_TOP_PROJECT)/scripts/mutant_top_lane_sum.sh $(MUTANTS_TOP_BUILD)/selftest_lane_sum 13)
	$(call mutant_top_disproof,$(MUTANTS_TOP_PROJECT)/scripts/mutant_top_mac_valid.sh $(MUTANTS_TOP_BUILD)/selftest_mac_valid always)
	$(call mutant_top_disproof,$(MUTANTS_TOP_PROJECT)/scripts/mutant_top_head_onu.sh $(MUTANTS_TOP_BUILD)/selftest_head_onu always)
	$(call mutant_top_disproof,$(MUTANTS_TOP_PROJECT)/scripts/mutant_top_back_valid.sh $(MUTANTS_TOP_BUILD)/selftest_back_valid 2)
	$(call mutant_top_disproof,$(MUTANTS_TOP_PROJECT)/scripts/mutant_top_engine_busy.sh $(MUTANTS_TOP_BUILD)/selftest_engine_busy always)
	$(call mutant_top_disproof,$(MUTANTS_TOP_PROJECT)/scripts/mutant_top_sram_gate.sh $(MUTANTS_TOP_BUILD)/selftest_sram_gate late)
	$(call mutant_top_disproof,$(MUTANTS_TOP_PROJECT)/scripts/mutant_top_engine_gate.sh $(MUTANTS_TOP_BUILD)/selftest_engine_gate open)
	$(call mutant_top_disproof,$(MUTANTS_TOP_PROJECT)/scripts/mutant_top_engine_gate.sh $(MUTANTS_TOP_BUILD)/selftest_engine_gate_early early)
	@echo "mutant-top-proofs-selftest: every proof failed on its bad input"
