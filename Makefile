# Tarn-EQ build: model, bench, synthesis, layout and sign-off of both levels.
# Results go to build/, which may be a link to a cache folder.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

SIGNOFF ?= signoff

.PHONY: help ci bench signoff signoff-lane signoff-top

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

# Every level from its sources to GDS, then the sign-off command on it and
# the trunk report of the top.
signoff: signoff-lane signoff-top trunk-report

signoff-lane: lane-views-final
	$(SIGNOFF) run signoff/tarn_lane.toml -j $(TOOL_THREADS) --out build/signoff/tarn_lane

signoff-top: signoff-lane top-final
	$(SIGNOFF) run signoff/tarn_eq.toml -j $(TOOL_THREADS) --out build/signoff/tarn_eq

# the README's picture, scaled down from the placed top's
runs/tarn_eq_place.png: build/tarn_eq/tarn_eq_place.png
	convert $< -resize 800x -colors 64 $@
