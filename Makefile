# Tarn-EQ build: model, bench, synthesis, layout and sign-off of both levels.
# Results go to build/, which may be a link to a cache folder.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: help ci bench signoff signoff-lane signoff-top scan-shift-final content-stamp-selftest

help:
	@echo "make model            regenerate tests/cases from the reference model"
	@echo "make bench            run the testbench at both levels through the sign-off command"
	@echo "make ci               what CI runs on every landing"
	@echo "make signoff          rebuild every level and run the sign-off command on it"
	@echo "make -n TARGET        what TARGET would redo, judged by the content of its inputs"

bench:
	$(SIGNOFF) run signoff/tarn_eq.toml --only lock,design,bench --out build/signoff/bench_tarn_eq
	$(SIGNOFF) run signoff/tarn_lane.toml --only lock,design,bench --out build/signoff/bench_tarn_lane

ci:
	bash scripts/ci.sh

# Every level from its sources to GDS, the sign-off command on each, and the
# project's own checks on the final layouts. Every step runs, and make fails
# at the end if one did.
SIGNOFF_STEPS := signoff-lane signoff-top clamp-bench reset-alone reset-flush reset-phantom
DELIVERED_STEPS := flat-timing trunk-report cell-figures power-ratio scan-shift-final reset-x \
  shift-exception-check gate-check leaf-gate-check handoff handoff-check

signoff:
	@status=0; \
	for step in $(SIGNOFF_STEPS) $(DELIVERED_STEPS); do \
	  echo "== make $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "make signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

# The command's parallel jobs leave its results as they are: in release 1.0 the
# top's run gave the same recorded figures at four jobs (1 h 54 min) and at
# eight (57 min).
SIGNOFF_JOBS ?= 8

signoff-lane: lane-views-final
	$(SIGNOFF) run signoff/tarn_lane.toml -j $(SIGNOFF_JOBS) --out build/signoff/tarn_lane

signoff-top: top-final
	$(SIGNOFF) run signoff/tarn_eq.toml -j $(SIGNOFF_JOBS) --out build/signoff/tarn_eq

# the scan shift through every chain of the final netlists
SCAN_FINAL_TOP_ODB ?= $(CURDIR)/build/tarn_eq/results/asap7/tarn_eq/final/6_final.odb

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_BUILD=$(CURDIR)/build/scan_final \
	  SCAN_LANE_ODB=$(CURDIR)/build/tarn_lane/results/asap7/tarn_lane/base/6_final.odb \
	  SCAN_TOP_ODB=$(SCAN_FINAL_TOP_ODB)

# the README's picture, scaled down from the placed top's
runs/tarn_eq_place.png: build/tarn_eq/tarn_eq_place.png
	convert $< -resize 800x -colors 64 $@

# The stamp must be written on a first run and left alone, date and all, when
# its inputs keep their content under new dates or in a tree laid out
# elsewhere. It must be rewritten when a file changes at the same size and
# date, or a setting changes. A missing input must fail and leave the stamp
# as it was (under make -n it passes, since a planned stage may write it), and
# --check must write nothing. A setting tried under make -n and then put back
# must leave the stamp as it was before.
CONTENT_STAMP_SCRIPT ?= $(CURDIR)/scripts/content_stamp.py
STAMP_SELFTEST := $(CURDIR)/build/selftest/content_stamp

content-stamp-selftest:
	rm -rf $(STAMP_SELFTEST)
	mkdir -p $(STAMP_SELFTEST)/tree/flow
	printf 'set margin 15\n' > $(STAMP_SELFTEST)/tree/flow/hook.tcl
	printf 'module lane; endmodule\n' > $(STAMP_SELFTEST)/tree/netlist.v
	@cd $(STAMP_SELFTEST); status=0; tree=tree; margin=15; \
	stamp() { $(PYTHON) $(abspath $(CONTENT_STAMP_SCRIPT)) --root $$tree stamp $$tree/flow/hook.tcl $$tree/netlist.v \
	  --setting "margin=$$margin" "$$@" >> stamp.log 2>&1; }; \
	mark() { stat -c '%y' stamp 2>/dev/null; cat stamp 2>/dev/null; }; \
	result() { if [ "$$2" = yes ]; then echo "selftest $$1: pass"; else echo "selftest $$1: FAIL: $$3"; status=1; fi; }; \
	kept() { [ "$$(mark)" = "$$before" ] && echo yes; }; \
	stamp; result first "$$([ -s stamp ] && echo yes)" "no stamp after the first run"; \
	before=$$(mark); stamp; result again "$$(kept)" "the stamp was rewritten with nothing changed"; \
	touch -d '+1 hour' tree/flow/hook.tcl tree/netlist.v; stamp; \
	result new_dates "$$(kept)" "the stamp was rewritten for new dates alone"; \
	cp -r tree moved; tree=moved; stamp; result moved_tree "$$(kept)" "the stamp was rewritten for a tree laid out elsewhere"; \
	tree=tree; cp -p tree/flow/hook.tcl hook.reference; sed -i 's/15/16/' tree/flow/hook.tcl; touch -r hook.reference tree/flow/hook.tcl; \
	stamp --check; checked=$$?; result check_new_content "$$([ $$checked = 1 ] && [ "$$(kept)" ] && echo yes)" \
	  "--check gave $$checked or wrote the stamp"; \
	stamp; result new_content "$$([ "$$(kept)" ] || echo yes)" "the stamp was not rewritten after a change of content at the same size and date"; \
	before=$$(mark); stamp --check; checked=$$?; result check_same "$$([ $$checked = 0 ] && echo yes)" "--check gave $$checked on a current stamp"; \
	margin=16; stamp; result new_setting "$$([ "$$(kept)" ] || echo yes)" "the stamp was not rewritten after a change of setting"; \
	before=$$(mark); margin=17; MAKEFLAGS=n stamp; margin=16; MAKEFLAGS=n stamp; stamp; \
	result planned_and_back "$$(kept)" "a setting tried under make -n and put back left the stamp rewritten"; \
	before=$$(mark); stamp tree/missing.tcl; missing=$$?; \
	result missing_input "$$([ $$missing != 0 ] && [ "$$(kept)" ] && echo yes)" "exit $$missing on a missing input, or the stamp was rewritten"; \
	MAKEFLAGS=n stamp tree/missing.tcl; missing=$$?; \
	result planned_input "$$([ $$missing = 0 ] && [ "$$(kept)" ] && echo yes)" "exit $$missing under make -n on an input yet to be made, or the stamp was rewritten"; \
	exit $$status
