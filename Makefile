# Tarn-EQ build: model, bench, synthesis, layout and sign-off of both levels.
# Results go to build/, which may be a link to a cache folder.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

SIGNOFF ?= signoff

.PHONY: help ci bench signoff signoff-lane signoff-top scan-shift-final

help:
	@echo "make model            regenerate tests/cases from the reference model"
	@echo "make bench            run the testbench at both levels through the sign-off command"
	@echo "make ci               what CI runs on every landing"
	@echo "make signoff          rebuild every level and run the sign-off command on it"

bench:
	$(SIGNOFF) run signoff/tarn_eq.toml --only lock,design,bench --out build/signoff/bench_tarn_eq
	$(SIGNOFF) run signoff/tarn_lane.toml --only lock,design,bench --out build/signoff/bench_tarn_lane

ci:
	bash scripts/ci.sh

# Every level from its sources to GDS, the sign-off command on each, and the
# project's own checks on the final layouts. Every step runs, and make fails
# at the end if one did.
SIGNOFF_STEPS := signoff-lane signoff-top flat-timing trunk-report cell-figures power-ratio \
  scan-shift-final reset-x

signoff:
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== make $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "make signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

signoff-lane: lane-views-final
	$(SIGNOFF) run signoff/tarn_lane.toml -j $(TOOL_THREADS) --out build/signoff/tarn_lane

signoff-top: top-final
	$(SIGNOFF) run signoff/tarn_eq.toml -j $(TOOL_THREADS) --out build/signoff/tarn_eq

# the scan shift through every chain of the final netlists
scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_BUILD=$(CURDIR)/build/scan_final \
	  SCAN_LANE_ODB=$(CURDIR)/build/tarn_lane/results/asap7/tarn_lane/base/6_final.odb \
	  SCAN_TOP_ODB=$(CURDIR)/build/tarn_eq/results/asap7/tarn_eq/base/6_final.odb

# the README's picture, scaled down from the placed top's
runs/tarn_eq_place.png: build/tarn_eq/tarn_eq_place.png
	convert $< -resize 800x -colors 64 $@
