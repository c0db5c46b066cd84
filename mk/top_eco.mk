ECO_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The ECO on the routed top: a clock balance and a shift-mode hold repair, each
# timed on the extracted wires of the routed database, then the router on the
# changed nets, extraction and the GDS. The flow's own stages stay in the base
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

.PHONY: top-eco top-final

top-eco: $(TOP_FINAL)/.final

# the layout that sign-off reads
top-final:
	$(MAKE) --no-print-directory top-finish
	$(MAKE) --no-print-directory top-eco
	cp $(TOP_FINAL)/6_final.def $(TOP_BUILD)/tarn_eq.final.def
	cp $(TOP_FINAL)/6_final.gds $(TOP_BUILD)/tarn_eq.gds

ECO_STAMP := $(TOP_STAMPS)/eco
ECO_FILES := $(TOP_SDC) $(TOP_SHIFT_SDC) \
  $(addprefix $(ECO_PROJECT)/flow/tarn_eq/, eco_clock.tcl eco_hold.tcl eco_route.tcl clock_query.tcl grt_layers.tcl)

$(ECO_STAMP): $(ECO_FILES) FORCE
	+@$(CONTENT_STAMP) $@ $(ECO_FILES) --setting 'eco=$(ECO_SETTINGS)'

# $(call eco_pass,VARIANT,INPUT RESULTS,INPUT MARK)
define eco_pass
$(TOP_BUILD)/results/asap7/tarn_eq/$(1)/6_eco_clock.odb: $(3) $(ECO_STAMP)
	mkdir -p $$(dir $$@)
	rm -f $$(dir $$@)6_*
	$(TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(ECO_PROJECT)/flow/tarn_eq/eco_clock.tcl \
	  RUN_LOG_NAME_STEM=6_eco_clock $(ECO_SETTINGS) ECO_INPUT_ODB=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef \
	  ECO_OUTPUT_ODB=$$@.new ECO_CHANGED=$$(dir $$@)eco_changed.txt \
	  ECO_CLOCK_REPORT=$(TOP_BUILD)/reports/asap7/tarn_eq/$(1)/6_eco_clock.csv
	test -s $$@.new
	mv $$@.new $$@

$(TOP_BUILD)/results/asap7/tarn_eq/$(1)/6_eco_hold.odb: \
  $(TOP_BUILD)/results/asap7/tarn_eq/$(1)/6_eco_clock.odb
	rm -f $$@
	$(TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(ECO_PROJECT)/flow/tarn_eq/eco_hold.tcl \
	  RUN_LOG_NAME_STEM=6_eco_hold $(ECO_SETTINGS) ECO_INPUT_ODB=$$< ECO_SPEF=$(2)/6_final.spef \
	  ECO_OUTPUT_ODB=$$@.new ECO_CHANGED=$$(dir $$@)eco_changed.txt
	test -s $$@.new
	mv $$@.new $$@

$(TOP_BUILD)/results/asap7/tarn_eq/$(1)/6_1_fill.odb: \
  $(TOP_BUILD)/results/asap7/tarn_eq/$(1)/6_eco_hold.odb
	rm -f $$@
	$(TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(ECO_PROJECT)/flow/tarn_eq/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_eco_route ECO_SDC=$(TOP_SDC) ECO_INPUT_ODB=$$< ECO_OUTPUT_ODB=$$@.new \
	  ECO_CHANGED=$$(dir $$@)eco_changed.txt
	test -s $$@.new
	cp $(TOP_RESULTS)/6_1_fill.sdc $$(dir $$@)6_1_fill.sdc
	mv $$@.new $$@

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
