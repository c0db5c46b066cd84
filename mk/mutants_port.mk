MUTANTS_PORT_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MUTANTS_PORT_BUILD := $(MUTANTS_PORT_PROJECT)/build/mutants_port
MUTANTS_PORT_SCRIPTS := $(MUTANTS_PORT_PROJECT)/scripts

# survivors of the top's draw, each proved unseen at the ports of tarn_eq,
# and each proof on an input that a port sees or that breaks its protocol;
# the gate's proof is the longest, so make starts it first
MUTANTS_PORT_PROOFS := gate.ports icg.enable context.head_onu.port back.spec engine.valid.ports context.sram_gate.port engine.busy.ports
MUTANTS_PORT_BAD := icg.late context.head_onu.held context.head_onu.visible context.sram_gate.early context.sram_gate.visible \
  back.output engine.valid.always engine.valid.phase engine.busy.early engine.busy.phase gate.early gate.closed gate.acc

port_script = $(MUTANTS_PORT_SCRIPTS)/mutant_top_port_$(word 1,$(subst ., ,$(1))).sh
port_arguments = $(wordlist 2,9,$(subst ., ,$(1)))

.PHONY: mutant-port-proofs mutant-port-proofs-selftest

mutant-port-proofs: $(addprefix mutant-port-proof-,$(MUTANTS_PORT_PROOFS))
	@echo "mutant-port-proofs: no port of tarn_eq sees any of the 6 survivors"

mutant-port-proofs-selftest: $(addprefix mutant-port-bad-,$(MUTANTS_PORT_BAD))
	@echo "mutant-port-proofs-selftest: every proof failed on its bad input"

mutant-port-proof-%:
	$(call port_script,$*) $(MUTANTS_PORT_BUILD)/$(subst .,_,$*) $(call port_arguments,$*)

# A bad input passes only on a counterexample, from SBY or from ABC's own
# bounded check, never on an error, a time-out or an undecided induction.
# $(1): the proof's command line
define mutant_port_disproof
	! $(1) > $(word 2,$(1)).log 2>&1
	grep -q -E 'DONE \(FAIL|was asserted in frame' $(word 2,$(1)).log
	@echo "$(notdir $(word 1,$(1))) $(wordlist 3,9,$(1)): $$(grep -m1 -o -E 'DONE \(FAIL[^)]*\)|was asserted in frame [0-9]+' $(word 2,$(1)).log)"
endef

mutant-port-bad-%:
	$(call mutant_port_disproof,$(call port_script,$*) $(MUTANTS_PORT_BUILD)/selftest_$(subst .,_,$*) $(call port_arguments,$*))
