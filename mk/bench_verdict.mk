VERDICT_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3

# the locked testbench's runs, judged with its listed misses
BENCH_MISSES ?= $(VERDICT_PROJECT)/tests/listed/locked_bench_misses.txt
BENCH_VERDICT = $(PYTHON) $(VERDICT_PROJECT)/scripts/bench_verdict.py --misses $(BENCH_MISSES)
VERDICT_SELFTEST := $(VERDICT_PROJECT)/build/selftest/bench_verdict

.PHONY: bench-verdict-selftest function-standin

# A listed run must fail with one more failure of another kind, without its
# closing count, or with a closing count that differs; a run that is not
# listed must fail on the listed message; a clean run must pass.
bench-verdict-selftest:
	rm -rf $(VERDICT_SELFTEST)
	mkdir -p $(VERDICT_SELFTEST)
	@cd $(VERDICT_SELFTEST); status=0; \
	miss='BENCH FAIL cycle 801: s_axis_tready is 1 while a reset is asserted'; \
	printf '%s\n%s\nFATAL: tb.sv:780: BENCH FAIL 2 mismatches\n' "$$miss" "$$miss" > listed.log; \
	printf '%s\nBENCH FAIL cycle 900: report beat 3 expected 0 last 1, got 1 last 1\nFATAL: tb.sv:780: BENCH FAIL 2 mismatches\n' "$$miss" > other.log; \
	printf '%s\n' "$$miss" > unfinished.log; \
	printf '%s\nFATAL: tb.sv:780: BENCH FAIL 3 mismatches\n' "$$miss" > count.log; \
	printf 'case idle\nBENCH PASS\n' > clean.log; \
	expect() { if $(BENCH_VERDICT) --run $$2 $$3 > $$1.out; then got=pass; else got=fail; fi; \
	  if [ $$got = $$4 ]; then echo "selftest $$1: $$got as expected: $$(cat $$1.out)"; \
	  else echo "selftest $$1: FAIL: $$got, expected $$4: $$(cat $$1.out)"; status=1; fi; }; \
	expect listed minreset listed.log pass; \
	expect other_failure minreset other.log fail; \
	expect unfinished minreset unfinished.log fail; \
	expect count minreset count.log fail; \
	expect not_listed workload listed.log fail; \
	expect clean workload clean.log pass; \
	expect missing_log workload absent.log fail; \
	exit $$status

# The stand-in for each level's coverage and mutants: its design file with the
# listed runs of the locked testbench left out, and the sign-off command on it.
# Both levels run the locked testbench around the whole top.
STANDIN_BUILD := $(VERDICT_PROJECT)/build/standin
STANDIN_JOBS ?= 4
STANDIN_LEVELS := tarn_eq:design.json tarn_lane:designs/tarn_lane.json

function-standin:
	mkdir -p $(STANDIN_BUILD)
	@status=0; \
	for entry in $(STANDIN_LEVELS); do \
	  level=$${entry%%:*}; design=$${entry#*:}; \
	  $(PYTHON) -c "import json, sys; design = json.load(open(sys.argv[1])); \
	    listed = {'+test=' + line.split()[0] for line in open(sys.argv[2]) if line.strip() and not line.startswith('#')}; \
	    design['bench']['plusargs'] = [run for run in design['bench']['plusargs'] if run not in listed]; \
	    json.dump(design, open(sys.argv[3], 'w'), indent=2)" \
	    $(VERDICT_PROJECT)/$$design $(BENCH_MISSES) $(STANDIN_BUILD)/$$level.json || { status=1; continue; }; \
	  (cd $(VERDICT_PROJECT) && $(SIGNOFF) run signoff/$${level}_standin.toml --only lock,design,bench,coverage,mutants \
	    -j $(STANDIN_JOBS) --out build/signoff/$${level}_standin) || status=1; \
	done; \
	exit $$status
