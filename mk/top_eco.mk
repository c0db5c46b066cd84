ECO_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The ECO on the routed top: a clock balance, a func and a shift-mode hold
# repair, each timed on the extracted wires of the routed database and each
# followed by the router on the changed nets, then extraction and the GDS. The flow's own stages stay in the base
# variant, and each pass of the ECO writes a variant of its own from the
# extraction of the pass before: eco1, then final. The second pass takes up
# what the first mispredicted where the router laid a changed net anew.

# Lane registers lie 111.3 to 116.1 ps behind the lane's clock pin at the slow
# corner (flat timing of the routed lanes), the spread that a lane's pad must
# leave inside the window.
ECO_LANE_INSIDE ?= 111.3 116.1
ECO_SETTINGS = ECO_SDC=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) \
  ECO_CLOCK_GUARD=4 ECO_LANE_TOLERANCE=3 ECO_LANE_INSIDE="$(ECO_LANE_INSIDE)" \
  ECO_PAD_SIZES="BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L" \
  ECO_GATE_SIZES="ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L" \
  ECO_REGION_GATE_SIZES="ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L" \
  ECO_REGION_BUFFER_SIZES="BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
  ECO_SHIFT_HOLD_MARGIN=10 ECO_SCAN_OUT_HOLD_MARGIN=55

.PHONY: top-eco top-final eco-parasitics-selftest

top-eco: $(TOP_FINAL)/.final

# the layout that sign-off reads
top-final:
	$(MAKE) --no-print-directory top-finish
	$(MAKE) --no-print-directory top-eco
	cp $(TOP_FINAL)/6_final.def $(TOP_BUILD)/tarn_eq.final.def
	cp $(TOP_FINAL)/6_final.gds $(TOP_BUILD)/tarn_eq.gds

ECO_STAMP := $(TOP_STAMPS)/eco
ECO_FILES := $(TOP_SDC) $(TOP_SHIFT_SDC) \
  $(addprefix $(ECO_PROJECT)/flow/tarn_eq/, eco_clock.tcl eco_hold.tcl eco_route.tcl clock_query.tcl grt_layers.tcl parasitics_check.tcl)

$(ECO_STAMP): $(ECO_FILES) FORCE
	+@$(CONTENT_STAMP) $@ $(ECO_FILES) --setting 'eco=$(ECO_SETTINGS)'

# $(call eco_route,VARIANT,OUTPUT,INPUT,CHANGED,SPEF OR EMPTY)
define eco_route
$(TOP_BUILD)/results/asap7/tarn_eq/$(1)/$(2).odb: $(TOP_BUILD)/results/asap7/tarn_eq/$(1)/$(3).odb
	rm -f $$@
	$(TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(ECO_PROJECT)/flow/tarn_eq/eco_route.tcl \
	  RUN_LOG_NAME_STEM=$(2) ECO_SDC=$(TOP_SDC) ECO_INPUT_ODB=$$< ECO_OUTPUT_ODB=$$@.new \
	  ECO_CHANGED=$$(dir $$@)$(4) $(if $(5),ECO_OUTPUT_SPEF=$$(dir $$@)$(5))
	test -s $$@.new $(if $(5),&& test -s $$(dir $$@)$(5))
	mv $$@.new $$@
endef

# $(call eco_hold,VARIANT,OUTPUT,INPUT,MODE,SDC,CHANGED)
define eco_hold
$(TOP_BUILD)/results/asap7/tarn_eq/$(1)/$(2).odb: $(TOP_BUILD)/results/asap7/tarn_eq/$(1)/$(3).odb
	rm -f $$@
	$(TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(ECO_PROJECT)/flow/tarn_eq/eco_hold.tcl \
	  RUN_LOG_NAME_STEM=$(2) $(ECO_SETTINGS) ECO_HOLD_MODE=$(4) ECO_HOLD_SDC=$(5) \
	  ECO_INPUT_ODB=$$< ECO_SPEF=$$(dir $$@)$(3).spef ECO_OUTPUT_ODB=$$@.new ECO_CHANGED=$$(dir $$@)$(6)
	test -s $$@.new
	mv $$@.new $$@
endef

# $(call eco_pass,VARIANT,INPUT RESULTS,INPUT MARK)
# Each step that changes cells is routed and extracted before the next one
# reads timing, so no repair works on a net without wires: the clock balance,
# then func hold, then shift hold. Each step lists its own changed cells.
define eco_pass
$(TOP_BUILD)/results/asap7/tarn_eq/$(1)/6_eco_clock.odb: $(3) $(ECO_STAMP)
	mkdir -p $$(dir $$@)
	rm -f $$(dir $$@)6_* $$(dir $$@)eco_*
	$(TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(ECO_PROJECT)/flow/tarn_eq/eco_clock.tcl \
	  RUN_LOG_NAME_STEM=6_eco_clock $(ECO_SETTINGS) ECO_INPUT_ODB=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef \
	  ECO_OUTPUT_ODB=$$@.new ECO_CHANGED=$$(dir $$@)eco_clock_changed.txt \
	  ECO_CLOCK_REPORT=$(TOP_BUILD)/reports/asap7/tarn_eq/$(1)/6_eco_clock.csv
	test -s $$@.new
	mv $$@.new $$@

$(call eco_route,$(1),6_eco_clock_route,6_eco_clock,eco_clock_changed.txt,6_eco_clock_route.spef)
$(call eco_hold,$(1),6_eco_func_hold,6_eco_clock_route,func,$(TOP_SDC),eco_func_hold_changed.txt)
$(call eco_route,$(1),6_eco_func_route,6_eco_func_hold,eco_func_hold_changed.txt,6_eco_func_route.spef)
$(call eco_hold,$(1),6_eco_hold,6_eco_func_route,shift,$(TOP_SHIFT_SDC),eco_shift_hold_changed.txt)
$(call eco_route,$(1),6_1_fill,6_eco_hold,eco_shift_hold_changed.txt,)
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_BUILD)/results/asap7/tarn_eq/$(1)/6_1_fill.sdc

# Extraction, the final DEF and netlist, and the GDS, by the flow's own steps.
# A mark stands for them, since the own checks name 6_final.odb as a file that
# they must find and never build.
$(TOP_BUILD)/results/asap7/tarn_eq/$(1)/.final: $(TOP_BUILD)/results/asap7/tarn_eq/$(1)/6_1_fill.odb
	rm -f $$@
	$(TOP_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
	test -s $$(dir $$@)6_final.odb && test -s $$(dir $$@)6_final.spef && test -s $$(dir $$@)6_final.gds
	touch $$@
endef

$(eval $(call eco_pass,eco1,$(TOP_RESULTS),$(TOP_RESULTS)/6_final.odb))
$(eval $(call eco_pass,final,$(TOP_BUILD)/results/asap7/tarn_eq/eco1,$(TOP_BUILD)/results/asap7/tarn_eq/eco1/.final))

# The hold step must refuse a database whose new nets have no wires: the first
# pass's clock result with the extraction of the pass before, as the steps
# were once ordered, must fail on the missing parasitics and on nothing else.
ECO_SELFTEST := $(TOP_BUILD)/selftest/eco_parasitics

eco-parasitics-selftest:
	rm -rf $(ECO_SELFTEST)
	mkdir -p $(ECO_SELFTEST)
	test -s $(TOP_BUILD)/results/asap7/tarn_eq/eco1/6_eco_clock.odb
	@if $(TOP_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(ECO_PROJECT)/flow/tarn_eq/eco_hold.tcl \
	  RUN_LOG_NAME_STEM=selftest_eco_hold $(ECO_SETTINGS) ECO_HOLD_MODE=shift ECO_HOLD_SDC=$(TOP_SHIFT_SDC) \
	  ECO_INPUT_ODB=$(TOP_BUILD)/results/asap7/tarn_eq/eco1/6_eco_clock.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef \
	  ECO_OUTPUT_ODB=$(ECO_SELFTEST)/hold.odb ECO_CHANGED=$(ECO_SELFTEST)/changed.txt > $(ECO_SELFTEST)/run.log 2>&1; then \
	  echo "selftest eco_parasitics: FAIL: the hold step ran on nets without wires"; exit 1; \
	elif ! grep -q 'FLW-0934' $(ECO_SELFTEST)/run.log || [ -e $(ECO_SELFTEST)/hold.odb ]; then \
	  echo "selftest eco_parasitics: FAIL: the hold step stopped for another reason"; exit 1; \
	else \
	  echo "selftest eco_parasitics: pass: $$(grep -m1 -o 'FLW-0934.*' $(ECO_SELFTEST)/run.log | cut -c1-160)"; \
	fi
