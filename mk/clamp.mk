CLAMP_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

PYTHON ?= python3
VERILATOR ?= verilator

CLAMP_BUILD := $(CLAMP_PROJECT)/build/clamp
CLAMP_SOURCES := $(sort $(wildcard $(CLAMP_PROJECT)/rtl/*.sv))
CLAMP_RUNS := bounds dropped full shift last

# three cores, pinned, beside the layouts on the machine
CLAMP_CPUS ?= 12-14
CLAMP_JOBS ?= 3

.PHONY: clamp-bench clamp-bench-selftest clamp-mutants

# The bench runs in the same simulator as the sign-off command's, from the
# project's root, where it reads its runs from tests/cases.
CLAMP_KIT := $(CLAMP_PROJECT)/tests/clamp/kit_cells.v $(CLAMP_PROJECT)/tb/power/fakeram_256x128.v
CLAMP_TB := $(CLAMP_PROJECT)/tests/clamp/clamp_tb.sv
CLAMP_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP --x-assign unique --x-initial unique -j $(CLAMP_JOBS)

# $(call clamp_build,FOLDER,RTL_FILES)
clamp_build = rm -rf $(1) && mkdir -p $(1) && taskset -c $(CLAMP_CPUS) $(VERILATOR) $(CLAMP_VERILATOR_FLAGS) \
  --Mdir $(1)/obj --top-module clamp_tb -o bench $(CLAMP_KIT) $(2) $(CLAMP_TB) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; exit 1; }

# $(call clamp_run,FOLDER,PLUSARGS,LOG): passes on exit 0 with BENCH PASS and no
# BENCH FAIL or simulator error
clamp_run = (cd $(CLAMP_PROJECT) && taskset -c $(CLAMP_CPUS) $(1)/obj/bench +verilator+rand+reset+2 +verilator+seed+7 \
  $(2) +period_ns=0.941 > $(3) 2>&1) && grep -qx 'BENCH PASS' $(3) && ! grep -qE 'BENCH FAIL|^%Error|^%Fatal' $(3)

CLAMP_BENCH := $(CLAMP_BUILD)/bench

clamp-bench:
	$(call clamp_build,$(CLAMP_BENCH),$(CLAMP_SOURCES))
	@status=0; \
	for run in $(CLAMP_RUNS); do \
	  if $(call clamp_run,$(CLAMP_BENCH),+test=$$run,$(CLAMP_BENCH)/$$run.log); then \
	    echo "clamp bench $$run: pass"; \
	  else echo "clamp bench $$run: FAIL"; grep -m 5 'BENCH FAIL' $(CLAMP_BENCH)/$$run.log; status=1; fi; \
	done; \
	exit $$status

# The bench must fail on a copy of the RTL that never sets the burst's flag,
# and on a case whose first report has its clamped bit inverted.
CLAMP_SELFTEST := $(CLAMP_BUILD)/selftest
CLAMP_NEVER_SET := $(CLAMP_SELFTEST)/never_set

clamp-bench-selftest:
	rm -rf $(CLAMP_NEVER_SET).rtl
	mkdir -p $(CLAMP_SELFTEST)
	cp -r $(CLAMP_PROJECT)/rtl $(CLAMP_NEVER_SET).rtl
	sed -i "s/clamped <= 1'b1;/clamped <= 1'b0;/" $(CLAMP_NEVER_SET).rtl/tarn_ctrl.sv
	@if cmp -s $(CLAMP_PROJECT)/rtl/tarn_ctrl.sv $(CLAMP_NEVER_SET).rtl/tarn_ctrl.sv; then \
	  echo "clamp bench selftest never_set: FAIL: the flag's set line is not in rtl/tarn_ctrl.sv"; exit 1; fi
	$(call clamp_build,$(CLAMP_NEVER_SET),$$(ls $(CLAMP_NEVER_SET).rtl/*.sv))
	@if $(call clamp_run,$(CLAMP_NEVER_SET),+test=bounds,$(CLAMP_NEVER_SET)/bounds.log); then \
	  echo "clamp bench selftest never_set: FAIL: the bench passed on RTL that never sets the flag"; exit 1; fi; \
	grep -m 3 'clamped bit expected 1, got 0' $(CLAMP_NEVER_SET)/bounds.log \
	  || { echo "clamp bench selftest never_set: FAIL: no clamped bit mismatch"; exit 1; }; \
	echo "clamp bench selftest never_set: failed as expected"
	rm -rf $(CLAMP_SELFTEST)/cases
	mkdir -p $(CLAMP_SELFTEST)/cases
	cp -r $(CLAMP_PROJECT)/tests/cases/dropped $(CLAMP_SELFTEST)/cases/
	$(PYTHON) -c "import sys; path = sys.argv[1]; lines = open(path).read().split(); \
	  lines[0] = '%08x' % (int(lines[0], 16) ^ 0x800); open(path, 'w').write('\n'.join(lines) + '\n')" \
	  $(CLAMP_SELFTEST)/cases/dropped/rep.hex
	$(call clamp_build,$(CLAMP_SELFTEST)/inverted,$(CLAMP_SOURCES))
	@if $(call clamp_run,$(CLAMP_SELFTEST)/inverted,+test=dropped +cases=$(CLAMP_SELFTEST)/cases,$(CLAMP_SELFTEST)/inverted.log); then \
	  echo "clamp bench selftest inverted_bit: FAIL: the bench passed on an inverted expectation"; exit 1; fi; \
	grep -m 3 'report 0 clamped bit expected 1, got 0' $(CLAMP_SELFTEST)/inverted.log \
	  || { echo "clamp bench selftest inverted_bit: FAIL: no mismatch on report 0"; exit 1; }; \
	echo "clamp bench selftest inverted_bit: failed as expected"

# Faults of the flag's logic, written by hand, each of which the bench must
# catch in at least one run. The sign-off command's draw reaches this logic
# only now and then. The listing fails if a fault's text no longer matches rtl/.
CLAMP_FAULTS ?= $(CLAMP_PROJECT)/tests/clamp/mutants.txt
CLAMP_MUTATE = $(PYTHON) $(CLAMP_PROJECT)/scripts/clamp_mutate.py $(CLAMP_FAULTS) $(CLAMP_PROJECT)/rtl
CLAMP_MUTANTS := $(CLAMP_BUILD)/mutants

clamp-mutants:
	@faults=$$($(CLAMP_MUTATE) $(CLAMP_MUTANTS)/rtl) || exit 1; \
	status=0; \
	for fault in $$faults; do \
	  folder=$(CLAMP_MUTANTS)/$$fault; \
	  $(CLAMP_MUTATE) $$folder.rtl $$fault || { status=1; continue; }; \
	  ( $(call clamp_build,$$folder,$$(ls $$folder.rtl/*.sv)) ) || { status=1; continue; }; \
	  caught=; \
	  for run in $(CLAMP_RUNS); do \
	    if ! ( $(call clamp_run,$$folder,+test=$$run,$$folder/$$run.log) ); then caught=$$run; break; fi; \
	  done; \
	  rm -rf $$folder/obj; \
	  if [ -n "$$caught" ]; then \
	    echo "clamp mutant $$fault: caught by $$caught: $$(grep -m 1 'BENCH FAIL' $$folder/$$caught.log)"; \
	  else echo "clamp mutant $$fault: SURVIVED"; status=1; fi; \
	done; \
	exit $$status
