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

# dsp_rst_n alone with reports queued, seen only at the top's ports
RESETS_FLUSH_TB := $(RESETS_PROJECT)/tests/resets/reset_flush_tb.sv
RESETS_FLUSH := $(RESETS_BUILD)/flush
RESETS_FLUSH_SELFTEST := $(RESETS_BUILD)/flush_selftest

.PHONY: reset-flush reset-flush-selftest

# $(call resets_flush_build,FOLDER,RTL_FILES)
resets_flush_build = rm -rf $(1) && mkdir -p $(1) && taskset -c $(RESETS_CPUS) $(VERILATOR) $(RESETS_VERILATOR_FLAGS) \
  --Mdir $(1)/obj --top-module reset_flush_tb -o bench $(RESETS_KIT) $(2) $(RESETS_FLUSH_TB) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; exit 1; }

reset-flush:
	$(call resets_flush_build,$(RESETS_FLUSH),$(RESETS_SOURCES))
	@if $(call resets_run,$(RESETS_FLUSH),flush); then \
	  echo "reset-flush: pass"; grep '^flush: ' $(RESETS_FLUSH)/flush.log; \
	else echo "reset-flush: FAIL"; grep -m 5 -E 'BENCH FAIL|^%Error' $(RESETS_FLUSH)/flush.log; exit 1; fi

# Both copies must fail the flush run with reports that leave after the fall:
# one with the queues' reset tied off on both clocks, one with only the
# queues' synchronizer on mac_clk tied off.
RESETS_QUEUE_TIED := $(RESETS_FLUSH_SELFTEST)/queue_reset_tied
RESETS_MAC_TIED := $(RESETS_FLUSH_SELFTEST)/mac_queue_reset_tied

reset-flush-selftest:
	rm -rf $(RESETS_FLUSH_SELFTEST)
	mkdir -p $(RESETS_QUEUE_TIED)/rtl $(RESETS_MAC_TIED)/rtl
	cp $(RESETS_SOURCES) $(RESETS_QUEUE_TIED)/rtl/
	cp $(RESETS_SOURCES) $(RESETS_MAC_TIED)/rtl/
	sed -i "s/wire both_rst_n = dsp_rst_n & mac_rst_n;/wire both_rst_n = 1'b1;/" $(RESETS_QUEUE_TIED)/rtl/tarn_eq.sv
	sed -i "/u_mac_queue_reset_sync (/,/);/s/\.arst_n (both_rst_n)/.arst_n (1'b1)/" $(RESETS_MAC_TIED)/rtl/tarn_eq.sv
	grep -q "wire both_rst_n = 1'b1;" $(RESETS_QUEUE_TIED)/rtl/tarn_eq.sv
	grep -A 3 'u_mac_queue_reset_sync (' $(RESETS_MAC_TIED)/rtl/tarn_eq.sv | grep -q "arst_n (1'b1)"
	$(call resets_flush_build,$(RESETS_QUEUE_TIED)/bench,$$(ls $(RESETS_QUEUE_TIED)/rtl/*.sv))
	$(call resets_flush_build,$(RESETS_MAC_TIED)/bench,$$(ls $(RESETS_MAC_TIED)/rtl/*.sv))
	@status=0; \
	expected='BENCH FAIL flush round [0-9]*: [0-9]* reports left after the fall, only the one loaded may'; \
	for bench in $(RESETS_QUEUE_TIED)/bench $(RESETS_MAC_TIED)/bench; do \
	  name=$$(basename $$(dirname $$bench)); \
	  if $(call resets_run,$$bench,flush); then \
	    echo "reset-flush selftest $$name: FAIL: the run passed"; status=1; \
	  elif ! grep -q "$$expected" $$bench/flush.log; then \
	    echo "reset-flush selftest $$name: FAIL: no line with '$$expected'"; status=1; \
	  else echo "reset-flush selftest $$name: failed"; \
	    { grep -m 2 'BENCH FAIL flush round' $$bench/flush.log; grep -m 1 "$$expected" $$bench/flush.log; } | uniq; fi; \
	done; \
	if [ $$status = 0 ]; then echo "reset-flush selftest: both copies failed as expected"; fi; \
	exit $$status

# dsp_rst_n alone after one-word bursts, with no report that belongs to no
# burst, seen only at the top's ports
RESETS_PHANTOM_TB := $(RESETS_PROJECT)/tests/resets/reset_phantom_tb.sv
RESETS_PHANTOM := $(RESETS_BUILD)/phantom
RESETS_PHANTOM_SELFTEST := $(RESETS_BUILD)/phantom_selftest

.PHONY: reset-phantom reset-phantom-selftest

# $(call resets_phantom_build,FOLDER,RTL_FILES)
resets_phantom_build = rm -rf $(1) && mkdir -p $(1) && taskset -c $(RESETS_CPUS) $(VERILATOR) $(RESETS_VERILATOR_FLAGS) \
  --Mdir $(1)/obj --top-module reset_phantom_tb -o bench $(RESETS_KIT) $(2) $(RESETS_PHANTOM_TB) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; exit 1; }

reset-phantom:
	$(call resets_phantom_build,$(RESETS_PHANTOM),$(RESETS_SOURCES))
	@if $(call resets_run,$(RESETS_PHANTOM),phantom); then \
	  echo "reset-phantom: pass"; grep '^phantom: ' $(RESETS_PHANTOM)/phantom.log; \
	else echo "reset-phantom: FAIL"; grep -m 5 -E 'BENCH FAIL|^%Error' $(RESETS_PHANTOM)/phantom.log; exit 1; fi

# Both copies must fail with a report that belongs to no burst: the RTL before
# the read side's mend, and the queues' reset on mac_clk one edge late, its
# synchronizer's output flop having no asynchronous reset.
RESETS_PHANTOM_UNMENDED := $(RESETS_PHANTOM_SELFTEST)/unmended
RESETS_PHANTOM_LATE := $(RESETS_PHANTOM_SELFTEST)/mac_queue_reset_late

reset-phantom-selftest:
	rm -rf $(RESETS_PHANTOM_SELFTEST)
	mkdir -p $(RESETS_PHANTOM_UNMENDED)/rtl $(RESETS_PHANTOM_LATE)/rtl
	cp $(RESETS_SOURCES) $(RESETS_PHANTOM_UNMENDED)/rtl/
	cp $(RESETS_SOURCES) $(RESETS_PHANTOM_LATE)/rtl/
	cd $(RESETS_PHANTOM_UNMENDED)/rtl && patch -p1 --no-backup-if-mismatch --forward < $(RESETS_PATCH)
	printf '%s\n' '`default_nettype none' '' 'module tarn_reset_sync_late (' \
	  '  input  wire  clk,' '  input  wire  arst_n,' '  output logic rst_n' ');' '' '  logic meta;' '' \
	  '  always_ff @(posedge clk or negedge arst_n) begin' '    if (!arst_n) begin' "      meta <= 1'b0;" \
	  '    end else begin' "      meta <= 1'b1;" '    end' '  end' '' '  always_ff @(posedge clk) begin' \
	  '    rst_n <= meta;' '  end' '' 'endmodule' '' '`default_nettype wire' \
	  > $(RESETS_PHANTOM_LATE)/rtl/tarn_reset_sync_late.sv
	sed -i 's/^\( *\)tarn_reset_sync u_mac_queue_reset_sync (/\1tarn_reset_sync_late u_mac_queue_reset_sync (/' \
	  $(RESETS_PHANTOM_LATE)/rtl/tarn_eq.sv
	grep -q 'tarn_reset_sync_late u_mac_queue_reset_sync (' $(RESETS_PHANTOM_LATE)/rtl/tarn_eq.sv
	$(call resets_phantom_build,$(RESETS_PHANTOM_UNMENDED)/bench,$$(ls $(RESETS_PHANTOM_UNMENDED)/rtl/*.sv))
	$(call resets_phantom_build,$(RESETS_PHANTOM_LATE)/bench,$$(ls $(RESETS_PHANTOM_LATE)/rtl/*.sv))
	@status=0; \
	expected='BENCH FAIL phantom reset [0-9]*: m_axis_tvalid with no burst pending'; \
	for bench in $(RESETS_PHANTOM_UNMENDED)/bench $(RESETS_PHANTOM_LATE)/bench; do \
	  name=$$(basename $$(dirname $$bench)); \
	  if $(call resets_run,$$bench,phantom); then \
	    echo "reset-phantom selftest $$name: FAIL: the run passed"; status=1; \
	  elif ! grep -q "$$expected" $$bench/phantom.log; then \
	    echo "reset-phantom selftest $$name: FAIL: no line with '$$expected'"; status=1; \
	  else echo "reset-phantom selftest $$name: failed"; \
	    grep -m 2 "$$expected" $$bench/phantom.log; grep '^phantom: ' $$bench/phantom.log; fi; \
	done; \
	if [ $$status = 0 ]; then echo "reset-phantom selftest: both copies failed as expected"; fi; \
	exit $$status
