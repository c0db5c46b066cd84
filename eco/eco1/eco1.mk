ECO1_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
VERILATOR ?= verilator

ECO1_BUILD := $(ECO1_PROJECT)/build/eco1
ECO1_PATCH := $(ECO1_PROJECT)/eco/eco1/rtl.patch
ECO1_SOURCES := $(sort $(wildcard $(ECO1_PROJECT)/rtl/*.sv))
ECO1_RTL := $(addprefix $(ECO1_BUILD)/rtl/,$(notdir $(ECO1_SOURCES)))
ECO1_STAMP := $(PYTHON) $(ECO1_PROJECT)/scripts/content_stamp.py --root $(ECO1_PROJECT)

# three cores, pinned, beside the layouts on the machine
ECO1_CPUS ?= 12-14
ECO1_JOBS ?= 3

.PHONY: FORCE eco1-rtl eco1-cases eco1-cases-selftest eco1-bench eco1-bench-selftest eco1-mutants \
  eco1-function
FORCE:

# patched RTL
$(ECO1_BUILD)/stamps/rtl: $(ECO1_SOURCES) $(ECO1_PATCH) FORCE
	+@$(ECO1_STAMP) $@ $(ECO1_SOURCES) $(ECO1_PATCH)

$(ECO1_BUILD)/rtl/.patched: $(ECO1_BUILD)/stamps/rtl
	rm -rf $(ECO1_BUILD)/rtl.new
	mkdir -p $(ECO1_BUILD)/rtl.new
	cp $(ECO1_SOURCES) $(ECO1_BUILD)/rtl.new/
	cd $(ECO1_BUILD)/rtl.new && patch -p1 --no-backup-if-mismatch --forward < $(ECO1_PATCH)
	rm -rf $(ECO1_BUILD)/rtl
	mv $(ECO1_BUILD)/rtl.new $(ECO1_BUILD)/rtl
	touch $@

eco1-rtl: $(ECO1_BUILD)/rtl/.patched

# The release's twelve runs with the clamped bit, and the ECO's own runs. The
# release's runs are compared with tests/cases: where none clamps they agree
# byte for byte.
ECO1_CASES := $(ECO1_BUILD)/cases
ECO1_RUNS := bounds dropped full shift last
ECO1_LOCKED_RUNS := workload idle grants runt b2b config backpressure align gatereset resets minreset count
ECO1_MODEL := $(sort $(wildcard $(ECO1_PROJECT)/model/*.py))

$(ECO1_BUILD)/stamps/cases: $(ECO1_MODEL) FORCE
	+@$(ECO1_STAMP) $@ $(ECO1_MODEL) --setting 'runs=$(ECO1_RUNS)'

$(ECO1_CASES)/.generated: $(ECO1_BUILD)/stamps/cases
	rm -rf $(ECO1_CASES)
	mkdir -p $(ECO1_CASES)
	cd $(ECO1_PROJECT) && PYTHONDONTWRITEBYTECODE=1 taskset -c $(ECO1_CPUS) \
	  $(PYTHON) -m model --eco1 --out $(ECO1_CASES) > $(ECO1_BUILD)/cases.log 2>&1 \
	  && PYTHONDONTWRITEBYTECODE=1 taskset -c $(ECO1_CPUS) \
	  $(PYTHON) -m model --eco1 --out $(ECO1_CASES) $(ECO1_RUNS) >> $(ECO1_BUILD)/cases.log 2>&1 \
	  || { tail -5 $(ECO1_BUILD)/cases.log; exit 1; }
	grep -E '^[a-z0-9]+: ' $(ECO1_BUILD)/cases.log
	@for run in $(ECO1_LOCKED_RUNS); do \
	  if diff -rq $(ECO1_PROJECT)/tests/cases/$$run $(ECO1_CASES)/$$run > /dev/null; then \
	    echo "eco1 cases: $$run equals tests/cases/$$run"; \
	  else \
	    echo "eco1 cases: $$run differs from tests/cases/$$run, so the locked bench needs $(ECO1_CASES)"; \
	  fi; \
	done
	touch $@

eco1-cases: $(ECO1_CASES)/.generated

# Without --eco1 the model leaves bit 11 at zero, so the checks of the bounds
# run must stop the generator.
eco1-cases-selftest:
	mkdir -p $(ECO1_BUILD)/selftest
	@if cd $(ECO1_PROJECT) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m model --out $(ECO1_BUILD)/selftest/no_bit bounds \
	  > $(ECO1_BUILD)/selftest/no_bit.log 2>&1; then \
	  echo "eco1 cases selftest no_bit: FAIL: the bounds run was generated without the bit"; exit 1; fi
	grep 'ScenarioError: bounds: burst at 600: clamped bit 1 does not hold' $(ECO1_BUILD)/selftest/no_bit.log
	@echo "eco1 cases selftest no_bit: failed as expected"

# Both benches on the patched RTL, in the same simulator as the sign-off
# command. The locked bench reads tests/cases below the folder it runs in,
# which there holds the ECO's cases.
ECO1_KIT := $(ECO1_PROJECT)/tests/eco1/kit_cells.v $(ECO1_PROJECT)/tb/power/fakeram_256x128.v
ECO1_TB := $(ECO1_PROJECT)/tests/eco1/eco1_tb.sv
ECO1_LOCKED_TB := $(ECO1_PROJECT)/tb/tarn_eq_tb.sv
ECO1_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP --x-assign unique --x-initial unique -j $(ECO1_JOBS)

# $(call eco1_build,FOLDER,TOP,FILES)
eco1_build = rm -rf $(1) && mkdir -p $(1) && taskset -c $(ECO1_CPUS) $(VERILATOR) $(ECO1_VERILATOR_FLAGS) \
  --Mdir $(1)/obj --top-module $(2) -o bench $(3) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; exit 1; }

# $(call eco1_run,FOLDER,RUN_FOLDER,PLUSARGS,LOG): passes on exit 0 with BENCH PASS and no
# BENCH FAIL or simulator error
eco1_run = (cd $(2) && taskset -c $(ECO1_CPUS) $(1)/obj/bench +verilator+rand+reset+2 +verilator+seed+7 \
  $(3) +period_ns=0.941 > $(4) 2>&1) && grep -qx 'BENCH PASS' $(4) && ! grep -qE 'BENCH FAIL|^%Error|^%Fatal' $(4)

ECO1_BENCH := $(ECO1_BUILD)/bench
ECO1_LOCKED := $(ECO1_BUILD)/locked

eco1-bench: eco1-rtl eco1-cases
	$(call eco1_build,$(ECO1_BENCH),eco1_tb,$(ECO1_KIT) $(ECO1_RTL) $(ECO1_TB))
	$(call eco1_build,$(ECO1_LOCKED),tarn_eq_tb,$(ECO1_KIT) $(ECO1_RTL) $(ECO1_LOCKED_TB))
	mkdir -p $(ECO1_LOCKED)/tests
	ln -sfn $(ECO1_CASES) $(ECO1_LOCKED)/tests/cases
	@status=0; \
	for run in $(ECO1_RUNS); do \
	  if $(call eco1_run,$(ECO1_BENCH),$(ECO1_PROJECT),+test=$$run,$(ECO1_BENCH)/$$run.log); then \
	    echo "eco1 bench $$run: pass"; \
	  else echo "eco1 bench $$run: FAIL"; grep -m 5 'BENCH FAIL' $(ECO1_BENCH)/$$run.log; status=1; fi; \
	done; \
	for run in $(ECO1_LOCKED_RUNS); do \
	  if $(call eco1_run,$(ECO1_LOCKED),$(ECO1_LOCKED),+test=$$run,$(ECO1_LOCKED)/$$run.log); then \
	    echo "locked bench $$run on the patched RTL: pass"; \
	  else echo "locked bench $$run on the patched RTL: FAIL"; grep -m 5 'BENCH FAIL' $(ECO1_LOCKED)/$$run.log; status=1; fi; \
	done; \
	exit $$status

# The ECO's bench must fail on the released RTL, which never sets the bit, and
# on a case whose first report has its clamped bit inverted.
ECO1_SELFTEST := $(ECO1_BUILD)/selftest

eco1-bench-selftest: eco1-rtl eco1-cases
	$(call eco1_build,$(ECO1_SELFTEST)/released,eco1_tb,$(ECO1_KIT) $(ECO1_SOURCES) $(ECO1_TB))
	@if $(call eco1_run,$(ECO1_SELFTEST)/released,$(ECO1_PROJECT),+test=bounds,$(ECO1_SELFTEST)/released.log); then \
	  echo "eco1 bench selftest released_rtl: FAIL: the bench passed on the released RTL"; exit 1; fi; \
	grep -m 3 'clamped bit expected 1, got 0' $(ECO1_SELFTEST)/released.log \
	  || { echo "eco1 bench selftest released_rtl: FAIL: no clamped bit mismatch"; exit 1; }; \
	echo "eco1 bench selftest released_rtl: failed as expected"
	rm -rf $(ECO1_SELFTEST)/cases
	mkdir -p $(ECO1_SELFTEST)/cases
	cp -r $(ECO1_CASES)/dropped $(ECO1_SELFTEST)/cases/
	$(PYTHON) -c "import sys; path = sys.argv[1]; lines = open(path).read().split(); \
	  lines[0] = '%08x' % (int(lines[0], 16) ^ 0x800); open(path, 'w').write('\n'.join(lines) + '\n')" \
	  $(ECO1_SELFTEST)/cases/dropped/rep.hex
	$(call eco1_build,$(ECO1_SELFTEST)/patched,eco1_tb,$(ECO1_KIT) $(ECO1_RTL) $(ECO1_TB))
	@if $(call eco1_run,$(ECO1_SELFTEST)/patched,$(ECO1_PROJECT),+test=dropped +cases=$(ECO1_SELFTEST)/cases,$(ECO1_SELFTEST)/inverted.log); then \
	  echo "eco1 bench selftest inverted_bit: FAIL: the bench passed on an inverted expectation"; exit 1; fi; \
	grep -m 3 'report 0 clamped bit expected 1, got 0' $(ECO1_SELFTEST)/inverted.log \
	  || { echo "eco1 bench selftest inverted_bit: FAIL: no mismatch on report 0"; exit 1; }; \
	echo "eco1 bench selftest inverted_bit: failed as expected"

# Faults of the ECO's own logic, written by hand, each of which the ECO's bench
# must catch in at least one run. The sign-off command's draw reaches this
# logic only now and then.
ECO1_FAULTS := $(ECO1_PROJECT)/tests/eco1/mutants.txt
ECO1_MUTATE := $(PYTHON) $(ECO1_PROJECT)/scripts/eco1_mutate.py $(ECO1_FAULTS) $(ECO1_BUILD)/rtl
ECO1_MUTANTS := $(ECO1_BUILD)/mutants

eco1-mutants: eco1-rtl eco1-cases
	@status=0; \
	for fault in $$($(ECO1_MUTATE) $(ECO1_MUTANTS)/rtl); do \
	  folder=$(ECO1_MUTANTS)/$$fault; \
	  $(ECO1_MUTATE) $$folder.rtl $$fault || { status=1; continue; }; \
	  ( $(call eco1_build,$$folder,eco1_tb,$(ECO1_KIT) $$(ls $$folder.rtl/*.sv) $(ECO1_TB)) ) || { status=1; continue; }; \
	  caught=; \
	  for run in $(ECO1_RUNS); do \
	    if ! ( $(call eco1_run,$$folder,$(ECO1_PROJECT),+test=$$run,$$folder/$$run.log) ); then caught=$$run; break; fi; \
	  done; \
	  rm -rf $$folder/obj; \
	  if [ -n "$$caught" ]; then \
	    echo "eco1 mutant $$fault: caught by $$caught: $$(grep -m 1 'BENCH FAIL' $$folder/$$caught.log)"; \
	  else echo "eco1 mutant $$fault: SURVIVED"; status=1; fi; \
	done; \
	exit $$status

# the sign-off command's function checks on the patched RTL
eco1-function: eco1-rtl eco1-cases
	cd $(ECO1_PROJECT) && taskset -c $(ECO1_CPUS) $(SIGNOFF) run signoff/tarn_eq_eco1.toml \
	  --only lock,design,bench,coverage,mutants -j $(ECO1_JOBS) --out build/signoff/eco1_function
