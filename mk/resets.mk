RESETS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

VERILATOR ?= verilator

RESETS_BUILD := $(RESETS_PROJECT)/build/resets
RESETS_SOURCES := $(sort $(wildcard $(RESETS_PROJECT)/rtl/*.sv))
# the kit's cell models, kept beside the clamped bit's bench
RESETS_KIT_CELLS ?= $(RESETS_PROJECT)/tests/clamp/kit_cells.v
RESETS_KIT := $(RESETS_KIT_CELLS) $(RESETS_PROJECT)/tb/power/fakeram_256x128.v
RESETS_TB := $(RESETS_PROJECT)/tests/resets/reset_alone_tb.sv
RESETS_PATCH := $(RESETS_PROJECT)/tests/resets/unmended.patch
RESETS_FULL_PATCH := $(RESETS_PROJECT)/tests/resets/unmended_full.patch
RESETS_TESTS := phantom ready drops

# three cores, pinned, clear of the cores that the layout steps take
RESETS_CPUS ?= 8-10
RESETS_JOBS ?= 3

RESETS_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP --x-assign unique --x-initial unique -j $(RESETS_JOBS)

.PHONY: reset-alone reset-alone-selftest

# $(call resets_build,FOLDER,RTL_FILES)
resets_build = rm -rf $(1) && mkdir -p $(1) && taskset -c $(RESETS_CPUS) $(VERILATOR) $(RESETS_VERILATOR_FLAGS) \
  --Mdir $(1)/obj --top-module reset_alone_tb -o bench $(RESETS_KIT) $(2) $(RESETS_TB) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; exit 1; }

# $(call resets_run,FOLDER,TEST): passes on exit 0 with BENCH PASS and no BENCH FAIL or
# simulator error
resets_run = (cd $(1) && taskset -c $(RESETS_CPUS) $(1)/obj/bench +verilator+rand+reset+2 +verilator+seed+7 \
  +test=$(2) > $(1)/$(2).log 2>&1) && grep -qx 'BENCH PASS' $(1)/$(2).log \
  && ! grep -qE 'BENCH FAIL|^%Error|^%Fatal' $(1)/$(2).log

RESETS_MENDED := $(RESETS_BUILD)/mended

reset-alone:
	$(call resets_build,$(RESETS_MENDED),$(RESETS_SOURCES))
	@status=0; \
	for test in $(RESETS_TESTS); do \
	  if $(call resets_run,$(RESETS_MENDED),$$test); then \
	    echo "reset-alone $$test: pass"; grep "^$$test: " $(RESETS_MENDED)/$$test.log; \
	  else echo "reset-alone $$test: FAIL"; grep -m 5 -E 'BENCH FAIL|^%Error' $(RESETS_MENDED)/$$test.log; status=1; fi; \
	done; \
	exit $$status

# Both tests must fail on the RTL before the mends of the read side and of
# s_axis_tready, each with its own message: a report with no burst pending, and
# s_axis_tready falling between edges with a beat that the MAC counted as sent
# and the receiver never took. With only the write side's mend taken back, the
# drops test must fail on a descriptor counted as dropped.
RESETS_UNMENDED := $(RESETS_BUILD)/unmended
RESETS_UNMENDED_FULL := $(RESETS_BUILD)/unmended_full

reset-alone-selftest:
	rm -rf $(RESETS_UNMENDED) $(RESETS_UNMENDED_FULL)
	mkdir -p $(RESETS_UNMENDED)/rtl $(RESETS_UNMENDED_FULL)/rtl
	cp $(RESETS_SOURCES) $(RESETS_UNMENDED)/rtl/
	cp $(RESETS_SOURCES) $(RESETS_UNMENDED_FULL)/rtl/
	cd $(RESETS_UNMENDED)/rtl && patch -p1 --no-backup-if-mismatch --forward < $(RESETS_PATCH)
	cd $(RESETS_UNMENDED_FULL)/rtl && patch -p1 --no-backup-if-mismatch --forward < $(RESETS_FULL_PATCH)
	$(call resets_build,$(RESETS_UNMENDED)/bench,$$(ls $(RESETS_UNMENDED)/rtl/*.sv))
	$(call resets_build,$(RESETS_UNMENDED_FULL)/bench,$$(ls $(RESETS_UNMENDED_FULL)/rtl/*.sv))
	@status=0; \
	expect() { \
	  if ! grep -q "$$3" $$1/$$2.log; then \
	    echo "reset-alone selftest $$2: FAIL: no line with '$$3'"; status=1; \
	  else grep -m 2 "$$3" $$1/$$2.log; fi; \
	}; \
	bench=$(RESETS_UNMENDED)/bench; \
	for test in $(RESETS_TESTS); do \
	  if $(call resets_run,$$bench,$$test); then \
	    echo "reset-alone selftest $$test: FAIL: the test passed on the unmended RTL"; status=1; \
	  fi; \
	done; \
	expect $$bench phantom 'BENCH FAIL reset [0-9]*: m_axis_tvalid with no burst pending'; \
	expect $$bench ready 'BENCH FAIL reset [0-9]*: s_axis_tready went to 0 .* between mac_clk edges'; \
	expect $$bench ready 'BENCH FAIL reset [0-9]*: the MAC counted beat [0-9]* as sent .* the receiver did not take it'; \
	grep -h -E '^(phantom|ready): ' $$bench/phantom.log $$bench/ready.log; \
	bench=$(RESETS_UNMENDED_FULL)/bench; \
	if $(call resets_run,$$bench,drops); then \
	  echo "reset-alone selftest drops: FAIL: the test passed with the write side unmended"; status=1; \
	fi; \
	expect $$bench drops 'BENCH FAIL reset [0-9]*: a descriptor was counted as dropped at the input'; \
	grep -h -E '^drops: ' $$bench/drops.log; \
	if [ $$status = 0 ]; then echo "reset-alone selftest: every unmended copy failed as expected"; fi; \
	exit $$status
