ECO1_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ECO 1 on the base's final top: the patched RTL is synthesized as the base
# was, its new logic is found by simulation against the routed base, mapped
# onto the spare kinds and given the nearest free spares, and the router
# takes up the nets that gain or lose a pin. The base's own variants stay as
# they are, and the ECO writes a variant of its own.
ECO1_BUILD := $(ECO1_PROJECT)/build/eco1
ECO1_RTL_DIR := $(ECO1_BUILD)/rtl
ECO1_NETLIST := $(ECO1_BUILD)/synth/tarn_eq.v
ECO1_PLAN := $(ECO1_BUILD)/plan
ECO1_VARIANT := clamped
ECO1_RESULTS := $(TOP_BUILD)/results/asap7/tarn_eq/$(ECO1_VARIANT)
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_FINAL_DIR := $(ECO1_PROJECT)/build/tarn_eq_eco1

ECO1_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_LIBS = $(foreach group,SIMPLE AO OA,$(foreach vt,RVT LVT,$(ECO1_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(foreach vt,RVT LVT,$(ECO1_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(ECO1_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ECO1_LIB_DIR)/fakeram_256x128.lib $(LANE_LIB_SLOW)

# the gate kinds of the top's spare clusters (flow/tarn_eq/config.mk)
ECO1_SPARE_GATES := INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  AO21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R OA21x2_ASAP7_75t_R XOR2x2_ASAP7_75t_R
ECO1_HOLD_MARGIN ?= 5
ECO1_TIMING := SS:func:slow FF:func:fast SS:shift:slow FF:shift:fast
ECO1_SCRIPTS := $(ECO1_PROJECT)/scripts/eco_plan.py $(addprefix $(ECO1_PROJECT)/flow/eco/, dump_netlist.tcl apply.tcl timing.tcl) \
  $(ECO1_PROJECT)/flow/tarn_eq/grt_layers.tcl

.PHONY: eco1-synth eco1-plan eco1-layout eco1-timing eco1-verify eco1-verify-selftest eco1-final signoff-eco1 eco1-pictures

eco1-synth: $(ECO1_NETLIST)

# the patched RTL's files are known once the patch is applied
$(ECO1_STAMPS)/synth: FORCE
	+@$(MAKE) --no-print-directory eco1-rtl
	+@$(CONTENT_STAMP) $@ $(sort $(wildcard $(ECO1_RTL_DIR)/*.sv)) $(TOP_SDC) $(SYNTH_STAMP_FILES) \
	  --setting 'synthesis=$(TOP_SYNTH_ENV) $(SYNTH_STAMP_SETTING)'

$(ECO1_NETLIST): $(ECO1_STAMPS)/synth
	mkdir -p $(dir $@)
	cd $(ECO1_PROJECT) && $(TOP_SYNTH_ENV) \
	  taskset -c $(TOP_CPUS) $(call synthesize,tarn_eq,$(TOP_SDC),$(dir $@),$(sort $(wildcard $(ECO1_RTL_DIR)/*.sv))) \
	  || { rm -f $@; exit 1; }
	cat $(dir $@)counts.txt

# the plan: what the patched netlist adds, mapped and placed onto spares
eco1-plan: $(ECO1_PLAN)/edits.tsv

$(ECO1_STAMPS)/plan: $(ECO1_NETLIST) $(TOP_FINAL)/.final FORCE
	+@$(CONTENT_STAMP) $@ $(ECO1_NETLIST) $(TOP_FINAL)/6_final.odb $(ECO1_SCRIPTS) \
	  --setting 'spares=$(ECO1_SPARE_GATES)' --setting 'libs=$(ECO1_LIBS)'

$(ECO1_PLAN)/edits.tsv: $(ECO1_STAMPS)/plan
	rm -rf $(ECO1_PLAN)
	mkdir -p $(ECO1_PLAN)
	ODB=$(TOP_FINAL)/6_final.odb DUMP=$(ECO1_PLAN)/base.tsv \
	  taskset -c $(TOP_CPUS) $(PNR_RUN) $(ECO1_PROJECT)/flow/eco/dump_netlist.tcl > $(ECO1_PLAN)/dump.log 2>&1
	$(PYTHON) $(ECO1_PROJECT)/scripts/eco_plan.py match --base $(ECO1_PLAN)/base.tsv --patched $(ECO1_NETLIST) \
	  --lib $(ECO1_LIBS) --hold scan_en 0 --hold scan_mode 0 --ignore-port 'scan_out*' --out $(ECO1_PLAN) \
	  | tee $(ECO1_PLAN)/match.log
	$(PYTHON) $(ECO1_PROJECT)/scripts/eco_plan.py library --lib $(ECO1_LIBS) \
	  --cells $(ECO1_SPARE_GATES) --out $(ECO1_PLAN)/spares.lib
	cd $(ECO1_PLAN) && $(call map_to_cells,spares.lib,patch_mapped.v,patch.v,map.log)
	$(PYTHON) $(ECO1_PROJECT)/scripts/eco_plan.py assign --base $(ECO1_PLAN)/base.tsv --match $(ECO1_PLAN)/match.json \
	  --mapped $(ECO1_PLAN)/patch_mapped.v --lib $(ECO1_LIBS) --prefix eco1 \
	  --out $@.new --report $(ECO1_PLAN)/plan.rpt
	mv $@.new $@

# the connections in metal, then extraction, the final netlist and the GDS
eco1-layout: $(ECO1_RESULTS)/.final

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_PLAN)/edits.tsv
	rm -rf $(ECO1_RESULTS)
	mkdir -p $(ECO1_RESULTS)
	cp $(TOP_FINAL)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(TOP_ORFS) FLOW_VARIANT=$(ECO1_VARIANT) run RUN_SCRIPT=$(ECO1_PROJECT)/flow/eco/apply.tcl \
	  RUN_LOG_NAME_STEM=6_eco_spares ECO_SDC=$(TOP_SDC) ECO_GRT_LAYERS=$(ECO1_PROJECT)/flow/tarn_eq/grt_layers.tcl \
	  ECO_INPUT_ODB=$(TOP_FINAL)/6_final.odb ECO_OUTPUT_ODB=$@.new ECO_EDITS=$< \
	  ECO_REROUTED=$(ECO1_RESULTS)/rerouted.txt
	test -s $@.new
	mv $@.new $@

# Hold on the ECO's paths at the fast corner, in both modes, on the extracted
# first result: a pin that misses the margin takes a delay spare in front of
# it, and the result is routed and extracted again.
ECO1_HOLD_VIEWS := FF:func:fast FF:shift:fast
eco1_hold_timing = for entry in $(ECO1_HOLD_VIEWS); do \
	  corner=$${entry%%:*}; rest=$${entry\#*:}; mode=$${rest%%:*}; views=$${rest\#*:}; \
	  ODB=$(ECO1_RESULTS)/6_final.odb SPEF=$(ECO1_RESULTS)/6_final.spef CORNER=$$corner MODE=$$mode \
	  SDC=$(ECO1_PROJECT)/constraints/tarn_eq.$$mode.sdc LIB_VT="LVT RVT" FLOW_HOME=$(FLOW_HOME) \
	  EXTRA_LIBS="$(ECO1_LIB_DIR)/fakeram_256x128.lib $(LANE_VIEWS)/tarn_lane_$$views.lib" \
	  HOLD_MARGIN=$(ECO1_HOLD_MARGIN) REPORT=$(ECO1_PLAN)/$(1)_$${mode}_$$corner.txt \
	    taskset -c $(TOP_CPUS) $(PNR_RUN) $(ECO1_PROJECT)/flow/eco/timing.tcl > $(ECO1_PLAN)/$(1)_$${mode}_$$corner.log 2>&1 \
	    || exit 1; \
	done

$(ECO1_RESULTS)/.final: $(ECO1_RESULTS)/6_1_fill.odb
	rm -f $@
	$(TOP_ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-6_report
	$(call eco1_hold_timing,hold_first)
	if grep -q '^hold ' $(ECO1_PLAN)/hold_first_*.txt; then \
	  ODB=$(ECO1_RESULTS)/6_final.odb DUMP=$(ECO1_PLAN)/routed.tsv \
	    taskset -c $(TOP_CPUS) $(PNR_RUN) $(ECO1_PROJECT)/flow/eco/dump_netlist.tcl > $(ECO1_PLAN)/dump_routed.log 2>&1 && \
	  $(PYTHON) $(ECO1_PROJECT)/scripts/eco_plan.py hold --base $(ECO1_PLAN)/routed.tsv \
	    --timing $(ECO1_PLAN)/hold_first_*.txt --prefix eco1 --out $(ECO1_PLAN)/edits_hold.tsv \
	    --report $(ECO1_PLAN)/hold.rpt && \
	  cp $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_eco_spares_routed.odb && \
	  $(TOP_ORFS) FLOW_VARIANT=$(ECO1_VARIANT) run RUN_SCRIPT=$(ECO1_PROJECT)/flow/eco/apply.tcl \
	    RUN_LOG_NAME_STEM=6_eco_spares_hold ECO_SDC=$(TOP_SDC) ECO_GRT_LAYERS=$(ECO1_PROJECT)/flow/tarn_eq/grt_layers.tcl \
	    ECO_INPUT_ODB=$(ECO1_RESULTS)/6_eco_spares_routed.odb ECO_OUTPUT_ODB=$(ECO1_RESULTS)/6_1_fill.odb \
	    ECO_EDITS=$(ECO1_PLAN)/edits_hold.tsv ECO_REROUTED=$(ECO1_RESULTS)/rerouted_hold.txt && \
	  rm -f $(ECO1_RESULTS)/6_final.* && \
	  $(TOP_ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-6_report || exit 1; \
	else \
	  echo "eco1: no pin of the ECO's paths misses hold by the margin of $(ECO1_HOLD_MARGIN) ps" > $(ECO1_PLAN)/hold.rpt; \
	fi
	cat $(ECO1_PLAN)/hold.rpt
	$(TOP_ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-gds
	test -s $(ECO1_RESULTS)/6_final.odb && test -s $(ECO1_RESULTS)/6_final.spef && test -s $(ECO1_RESULTS)/6_final.gds
	touch $@

# Setup and hold in both modes at both corners on the ECO's wires. The step
# fails where a path through a spare misses; the design as a whole is shown
# beside, and judged by the sign-off command.
eco1-timing: $(ECO1_RESULTS)/.final
	@status=0; \
	for entry in $(ECO1_TIMING); do \
	  corner=$${entry%%:*}; rest=$${entry#*:}; mode=$${rest%%:*}; views=$${rest#*:}; \
	  report=$(ECO1_BUILD)/timing_$${mode}_$$corner.txt; \
	  ODB=$(ECO1_RESULTS)/6_final.odb SPEF=$(ECO1_RESULTS)/6_final.spef CORNER=$$corner MODE=$$mode \
	  SDC=$(ECO1_PROJECT)/constraints/tarn_eq.$$mode.sdc LIB_VT="LVT RVT" FLOW_HOME=$(FLOW_HOME) \
	  EXTRA_LIBS="$(ECO1_LIB_DIR)/fakeram_256x128.lib $(LANE_VIEWS)/tarn_lane_$$views.lib" \
	  HOLD_MARGIN=$(ECO1_HOLD_MARGIN) REPORT=$$report \
	    taskset -c $(TOP_CPUS) $(PNR_RUN) $(ECO1_PROJECT)/flow/eco/timing.tcl > $${report%.txt}.log 2>&1 \
	    || { echo "eco1 timing: $$mode $$corner did not finish"; status=1; continue; }; \
	  sed -n 2p $$report | sed "s/^/eco1 timing: $$mode $$corner: /"; \
	  grep '^spares in use' $$report | sed "s/^/eco1 timing: $$mode $$corner: /"; \
	  if grep -q '^hold ' $$report; then grep '^hold ' $$report; status=1; fi; \
	  if grep -Eq '^spares in use .*(setup|hold) through them -' $$report; then status=1; fi; \
	done; \
	exit $$status

# The routed ECO against the patched netlist, by the planner's simulation with
# each spare flop holding its register's state: no register input, macro input
# or output may differ. The sign-off command proves equivalence after this.
ECO1_VERIFY := $(ECO1_BUILD)/verify
eco1_verify = $(PYTHON) $(ECO1_PROJECT)/scripts/eco_plan.py match --base $(1) --patched $(ECO1_NETLIST) \
	  --lib $(ECO1_LIBS) --hold scan_en 0 --hold scan_mode 0 --ignore-port 'scan_out*' \
	  --alias $(ECO1_PLAN)/edits.tsv.registers --out $(2)

eco1-verify: $(ECO1_RESULTS)/.final
	rm -rf $(ECO1_VERIFY)
	mkdir -p $(ECO1_VERIFY)
	ODB=$(ECO1_RESULTS)/6_final.odb DUMP=$(ECO1_VERIFY)/routed.tsv \
	  taskset -c $(TOP_CPUS) $(PNR_RUN) $(ECO1_PROJECT)/flow/eco/dump_netlist.tcl > $(ECO1_VERIFY)/dump.log 2>&1
	$(call eco1_verify,$(ECO1_VERIFY)/routed.tsv,$(ECO1_VERIFY)) | tee $(ECO1_VERIFY)/verify.log
	grep -q '^eco match: 0 targets' $(ECO1_VERIFY)/verify.log

# The check must fail on a routed ECO with one connection moved: the D pin of
# the first register that the ECO changes is put on the net of another.
eco1-verify-selftest: eco1-verify
	mkdir -p $(ECO1_VERIFY)/selftest
	$(PYTHON) -c "import sys; \
	  edits = [l.split('\t') for l in open(sys.argv[1]) if l.strip()]; \
	  pin = next(e for e in edits if not e[1].startswith('spare_')); \
	  other = next(e for e in edits if e[1].startswith('spare_') and e[2] in ('Y', 'QN')); \
	  name = pin[1].replace('[', '\\\\[').replace(']', '\\\\]'); \
	  lines = open(sys.argv[2]).read().split('\n'); \
	  moved = [l.rsplit('\t', 2)[0] + '\t' + other[3].strip() + '\t' + l.rsplit('\t', 1)[1] \
	    if l.startswith('pin\t' + name + '\t' + pin[2] + '\t') else l for l in lines]; \
	  assert moved != lines, 'no pin to move'; \
	  open(sys.argv[3], 'w').write('\n'.join(moved))" \
	  $(ECO1_PLAN)/edits.tsv $(ECO1_VERIFY)/routed.tsv $(ECO1_VERIFY)/selftest/moved.tsv
	if $(call eco1_verify,$(ECO1_VERIFY)/selftest/moved.tsv,$(ECO1_VERIFY)/selftest) > $(ECO1_VERIFY)/selftest/verify.log 2>&1 \
	  && grep -q '^eco match: 0 targets' $(ECO1_VERIFY)/selftest/verify.log; then \
	  echo "selftest eco1_verify: FAIL: a moved connection passed"; exit 1; \
	else \
	  echo "selftest eco1_verify: pass: $$(head -1 $(ECO1_VERIFY)/selftest/verify.log)"; \
	fi

# where the ECO's sign-off configuration reads the layout
eco1-final: $(ECO1_RESULTS)/.final
	mkdir -p $(ECO1_FINAL_DIR)
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FINAL_DIR)/tarn_eq.final.def
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL_DIR)/tarn_eq.gds

signoff-eco1: eco1-final eco1-cases
	$(SIGNOFF) run signoff/tarn_eq_eco1.toml -j $(SIGNOFF_JOBS) --out build/signoff/tarn_eq_eco1

# the spares of the base, and those that the ECO took, over the placed logic
ECO1_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(LANE_LEF)

eco1-pictures: eco1-final
	cut -f2 $(ECO1_PLAN)/edits.tsv | grep '^spare_' | sort -u > $(ECO1_BUILD)/spares_used.txt
	$(PYTHON) $(ECO1_PROJECT)/scripts/spare_picture.py $(TOP_BUILD)/tarn_eq.final.def \
	  $(addprefix --lef ,$(ECO1_PICTURE_LEFS)) --out $(TOP_BUILD)/tarn_eq_spares.png
	$(PYTHON) $(ECO1_PROJECT)/scripts/spare_picture.py $(ECO1_FINAL_DIR)/tarn_eq.final.def \
	  $(addprefix --lef ,$(ECO1_PICTURE_LEFS)) --used $(ECO1_BUILD)/spares_used.txt \
	  --out $(ECO1_FINAL_DIR)/tarn_eq_eco1_spares.png
	rm -f $(TOP_BUILD)/tarn_eq_spares.png.ppm $(ECO1_FINAL_DIR)/tarn_eq_eco1_spares.png.ppm

# The ECO's bench on the routed netlists of the delivered design, the ECO's
# top with the final lane, in four states from X. The sign-off command runs
# only the locked bench on netlists, where the bit stays zero. The base's
# routed top never sets the bit, so the bench must fail on it.
ECO1_GATES := $(ECO1_BUILD)/gates
ECO1_GATE_LANE_ODB ?= $(LANE_BUILD)/results/asap7/tarn_lane/base/6_final.odb
ECO1_GATE_FILES = $(1)/asap7_cells.v $(1)/tarn_lane.v $(1)/tarn_eq.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
  $(ECO1_PROJECT)/tests/eco1/eco1_tb.sv

.PHONY: eco1-gates eco1-gates-selftest

eco1-gates: $(ECO1_RESULTS)/.final eco1-cases
	+$(MAKE) --no-print-directory scan-netlists SCAN_BUILD=$(ECO1_GATES)/eco1 \
	  SCAN_LANE_ODB=$(ECO1_GATE_LANE_ODB) SCAN_TOP_ODB=$(ECO1_RESULTS)/6_final.odb
	+$(MAKE) --no-print-directory $(ECO1_GATES)/eco1/asap7_cells.v SCAN_BUILD=$(ECO1_GATES)/eco1
	@status=0; \
	for run in $(ECO1_RUNS); do \
	  log=$(ECO1_GATES)/eco1/$$run.log; \
	  $(call simulate_netlist,$$log,eco1_tb,,$(call ECO1_GATE_FILES,$(ECO1_GATES)/eco1),+test=$$run +period_ns=0.941) \
	    || status=1; \
	  grep -qx 'BENCH PASS' $$log || status=1; \
	  echo "eco1 gates $$run: $$(grep -m1 -E '^BENCH (PASS|FAIL)' $$log || echo 'no verdict')"; \
	done; \
	exit $$status

eco1-gates-selftest: $(TOP_FINAL)/.final eco1-cases
	+$(MAKE) --no-print-directory scan-netlists SCAN_BUILD=$(ECO1_GATES)/base \
	  SCAN_LANE_ODB=$(ECO1_GATE_LANE_ODB) SCAN_TOP_ODB=$(TOP_FINAL)/6_final.odb
	+$(MAKE) --no-print-directory $(ECO1_GATES)/base/asap7_cells.v SCAN_BUILD=$(ECO1_GATES)/base
	@log=$(ECO1_GATES)/base/bounds.log; \
	if $(call simulate_netlist,$$log,eco1_tb,,$(call ECO1_GATE_FILES,$(ECO1_GATES)/base),+test=bounds +period_ns=0.941); then \
	  echo "eco1 gates selftest base: FAIL: the ECO's bench passed on the base's top"; exit 1; fi; \
	grep -m 1 'clamped bit expected 1, got 0' $$log \
	  || { echo "eco1 gates selftest base: FAIL: no clamped bit mismatch"; exit 1; }; \
	echo "eco1 gates selftest base: failed as expected"
