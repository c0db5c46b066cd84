MUTANTS_PORT_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MUTANTS_PORT_BUILD := $(MUTANTS_PORT_PROJECT)/build/mutants_port
MUTANTS_PORT_SCRIPTS := $(MUTANTS_PORT_PROJECT)/scripts

.PHONY: mutant-port-proofs mutant-port-proofs-selftest

# survivors of the top's draw, proved unseen at the ports of tarn_eq
mutant-port-proofs:
	$(MUTANTS_PORT_SCRIPTS)/mutant_top_port_back.sh $(MUTANTS_PORT_BUILD)/back spec

# each proof on an input that a port sees, or under a weaker assumption
mutant-port-proofs-selftest:
	$(call mutant_top_disproof,$(MUTANTS_PORT_SCRIPTS)/mutant_top_port_back.sh $(MUTANTS_PORT_BUILD)/selftest_back output)
	@echo "mutant-port-proofs-selftest: every proof failed on its bad input"
