MUTANTS_PORT_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MUTANTS_PORT_BUILD := $(MUTANTS_PORT_PROJECT)/build/mutants_port
MUTANTS_PORT_SCRIPTS := $(MUTANTS_PORT_PROJECT)/scripts

# survivors of the top's draw, each proved unseen at the ports of tarn_eq,
# and each proof on an input that a port sees or that breaks its protocol
MUTANTS_PORT_PROOFS := back.spec engine_valid.ports engine_busy.ports
MUTANTS_PORT_BAD := back.output engine_valid.always engine_valid.phase engine_busy.early engine_busy.phase

port_script = $(MUTANTS_PORT_SCRIPTS)/mutant_top_port_$(word 1,$(subst ., ,$(1))).sh
port_mode = $(word 2,$(subst ., ,$(1)))

.PHONY: mutant-port-proofs mutant-port-proofs-selftest

mutant-port-proofs: $(addprefix mutant-port-proof-,$(MUTANTS_PORT_PROOFS))
	@echo "mutant-port-proofs: no port of tarn_eq sees any of the $(words $(MUTANTS_PORT_PROOFS)) survivors"

mutant-port-proofs-selftest: $(addprefix mutant-port-bad-,$(MUTANTS_PORT_BAD))
	@echo "mutant-port-proofs-selftest: every proof failed on its bad input"

mutant-port-proof-%:
	$(call port_script,$*) $(MUTANTS_PORT_BUILD)/$(subst .,_,$*) $(call port_mode,$*)

mutant-port-bad-%:
	$(call mutant_top_disproof,$(call port_script,$*) $(MUTANTS_PORT_BUILD)/selftest_$(subst .,_,$*) $(call port_mode,$*))
