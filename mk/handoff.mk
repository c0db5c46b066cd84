HANDOFF_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(HANDOFF_PROJECT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
# the GDS merge needs the klayout module
PYTHON_EXE ?= /opt/eda/bin/python3

# four cores, pinned, beside the other runs on the machine
HANDOFF_CPUS ?= 8-11
HANDOFF_RUN = taskset -c $(HANDOFF_CPUS) $(PNR_RUN)
HANDOFF_PY = taskset -c $(HANDOFF_CPUS) $(PYTHON)

HANDOFF ?= $(HANDOFF_PROJECT)/build/handoff
HANDOFF_WORK ?= $(HANDOFF_PROJECT)/build/handoff_work
HANDOFF_CHECK ?= $(HANDOFF_PROJECT)/build/handoff_check

# the final databases of both levels, the top's after its ECO
HANDOFF_TOP_RESULTS ?= $(HANDOFF_PROJECT)/build/tarn_eq/results/asap7/tarn_eq/final
HANDOFF_TOP_ODB ?= $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_TOP_NETLIST ?= $(HANDOFF_TOP_RESULTS)/6_final.v
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_RESULTS)/6_final.gds
HANDOFF_TOP_DEF ?= $(HANDOFF_PROJECT)/build/tarn_eq/tarn_eq.final.def
HANDOFF_LANE_RESULTS ?= $(HANDOFF_PROJECT)/build/tarn_lane/results/asap7/tarn_lane/base
HANDOFF_LANE_ODB ?= $(HANDOFF_LANE_RESULTS)/6_final.odb
HANDOFF_LANE_NETLIST ?= $(HANDOFF_LANE_RESULTS)/6_final.v
HANDOFF_LANE_VIEWS ?= $(HANDOFF_PROJECT)/build/tarn_lane/views
HANDOFF_LANE_GDS ?= $(HANDOFF_LANE_VIEWS)/tarn_lane.gds
HANDOFF_LANES ?= u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7
HANDOFF_SRAMS ?= 11

# cells, SRAM and the lane's views by corner
HANDOFF_LIB_VT ?= LVT RVT
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_SRAM_LIB ?= $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x128.lib
HANDOFF_CELL_LEFS := $(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef
HANDOFF_TECH_LEF := $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_CORNERS := SS TT FF
handoff_view = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# sign-off constraints of each mode, and the clocks whose port budgets count
# from a register; the clock plan's insertion of the neighbours' port registers
HANDOFF_MODES := func shift
HANDOFF_SDC_func ?= $(HANDOFF_PROJECT)/constraints/tarn_eq.func.sdc
HANDOFF_SDC_shift ?= $(HANDOFF_PROJECT)/constraints/tarn_eq.shift.sdc
HANDOFF_CLOCKS_func := dsp_clk mac_clk
HANDOFF_CLOCKS_shift := scan_clk
HANDOFF_PLAN := --plan dsp_clk 515
# the budgeted ports by clock: the model's clock latencies count to their
# registers, and it is judged on them
HANDOFF_INPUTS := dsp_clk smp_* mac_clk {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready}
HANDOFF_OUTPUTS := dsp_clk sym_* mac_clk {s_axis_tready m_axis_tdata* m_axis_tlast m_axis_tvalid}
# In shift mode the chains and their enable are timed on scan_clk. The shift
# models' clock tree paths count to the chain ends, traced into the lanes, and
# not to the regional gates that scan_en reaches.
HANDOFF_SHIFT_INPUTS := scan_clk {scan_in* scan_en}
HANDOFF_SHIFT_OUTPUTS := scan_clk scan_out*
HANDOFF_SHIFT_CHAINS := LATENCY_INPUTS="scan_clk scan_in*" LATENCY_OUTPUTS="scan_clk scan_out*"

.PHONY: handoff handoff-netlist handoff-spef handoff-sdc handoff-lib handoff-lib-func handoff-lib-shift \
  handoff-lef handoff-gds handoff-check handoff-check-lib handoff-check-lef handoff-check-sdc handoff-selftest

handoff: handoff-netlist handoff-spef handoff-sdc handoff-lib handoff-lef handoff-gds
	ls -l $(HANDOFF)

handoff-netlist:
	mkdir -p $(HANDOFF)
	$(HANDOFF_PY) $(HANDOFF_PROJECT)/scripts/handoff_verilog.py --top $(HANDOFF_TOP_NETLIST) \
	  --lane $(HANDOFF_LANE_NETLIST) --lef $(HANDOFF_CELL_LEFS) --out $(HANDOFF)/tarn_eq.v

# The same wires serve every corner (the platform has one set of extraction
# rules), written once for each corner under the corner's name.
handoff-spef:
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	ODB=$(HANDOFF_TOP_ODB) SPEF_FILES="$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/tarn_eq_$(c).spef)" FLOW_HOME=$(FLOW_HOME) \
	  $(HANDOFF_RUN) $(HANDOFF_PROJECT)/flow/handoff/extract.tcl > $(HANDOFF_WORK)/extract_top.log 2>&1
	ODB=$(HANDOFF_LANE_ODB) SPEF_FILES="$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/tarn_lane_$(c).spef)" FLOW_HOME=$(FLOW_HOME) \
	  $(HANDOFF_RUN) $(HANDOFF_PROJECT)/flow/handoff/extract.tcl > $(HANDOFF_WORK)/extract_lane.log 2>&1
	for corner in $(HANDOFF_CORNERS); do test -s $(HANDOFF)/tarn_eq_$$corner.spef && test -s $(HANDOFF)/tarn_lane_$$corner.spef || exit 1; done

# One session for each mode and corner on the top's database, with the lanes
# and SRAMs by their Liberty as sign-off times it, finds the register that
# each budget counts from and its arrivals; the script writes them in.
# $(1): mode, $(2): corner, $(3): SDC, $(4): figures, $(5): log, $(6): clocks
handoff_sdc_session = CORNER=$(2) LIB_VT="$(HANDOFF_LIB_VT)" FLOW_HOME=$(FLOW_HOME) \
	  EXTRA_LIBS="$(HANDOFF_SRAM_LIB) $(HANDOFF_LANE_VIEWS)/tarn_lane_$(call handoff_view,$(2)).lib" \
	  ODB=$(HANDOFF_TOP_ODB) SPEF=$(HANDOFF)/tarn_eq_$(2).spef SDC=$(3) FIGURES=$(4) $(if $(6),CLOCKS="$(6)") \
	  $(HANDOFF_RUN) $(HANDOFF_PROJECT)/flow/handoff/sdc_timing.tcl > $(5) 2>&1

handoff-sdc: handoff-spef
	mkdir -p $(HANDOFF_WORK)/sdc
	$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS), \
	  $(call handoff_sdc_session,$(m),$(c),$(HANDOFF_SDC_$(m)),$(HANDOFF_WORK)/sdc/$(m)_$(c).txt,$(HANDOFF_WORK)/sdc/$(m)_$(c).log,$(HANDOFF_CLOCKS_$(m))) \
	  || { echo "handoff: $(m) $(c) arrivals failed: $$(grep -m1 -E '^(Error|\[ERROR)' $(HANDOFF_WORK)/sdc/$(m)_$(c).log)"; exit 1; };))
	$(foreach m,$(HANDOFF_MODES), \
	  $(HANDOFF_PY) $(HANDOFF_PROJECT)/scripts/handoff_sdc.py --sdc $(HANDOFF_SDC_$(m)) $(HANDOFF_PLAN) \
	    --database $(HANDOFF_TOP_ODB) $(foreach c,$(HANDOFF_CORNERS),--measured $(c) $(HANDOFF_WORK)/sdc/$(m)_$(c).txt) \
	    --out $(HANDOFF)/tarn_eq.$(m).sdc || exit 1;)

# One session for each corner: the flat netlist with the lanes' wires, so that
# the model times the paths through the lanes' own cells and wires, as flat
# timing does. Through the lanes' models it would take their derated checks as
# delays and miss the port registers inside the lanes.
# $(1): corner, $(2): netlists, $(3): the top's wires, $(4): the constraints,
# the delivered func ones if left out
handoff_flat = CORNER=$(1) LIB_VT="$(HANDOFF_LIB_VT)" FLOW_HOME=$(FLOW_HOME) EXTRA_LIBS="$(HANDOFF_SRAM_LIB)" \
	  NETLISTS="$(2)" TOP=tarn_eq TOP_SPEF=$(3) \
	  LANE_SPEF=$(HANDOFF)/tarn_lane_$(1).spef LANE_INSTS="$(HANDOFF_LANES)" \
	  SDC=$(if $(4),$(4),$(HANDOFF)/tarn_eq.func.sdc)

# The models of each mode, written from that mode's delivered constraints: the
# func models as tarn_eq_slow ... tarn_eq_fast, the shift models as
# tarn_eq_shift_slow ... tarn_eq_shift_fast, each file's library of its name.
# $(1): mode, $(2): corner
handoff_lib_name = tarn_eq_$(if $(filter shift,$(1)),shift_)$(call handoff_view,$(2))
handoff_lib_tag = $(if $(filter shift,$(1)),shift_)$(2)
HANDOFF_LIB_PORTS_func = INPUT_PORTS="$(HANDOFF_INPUTS)" OUTPUT_PORTS="$(HANDOFF_OUTPUTS)"
HANDOFF_LIB_PORTS_shift = INPUT_PORTS="$(HANDOFF_SHIFT_INPUTS)" OUTPUT_PORTS="$(HANDOFF_SHIFT_OUTPUTS)" $(HANDOFF_SHIFT_CHAINS)
HANDOFF_LIB_REGISTERS_func := port registers
HANDOFF_LIB_REGISTERS_shift := chain ends
HANDOFF_LIB_CORNERS ?= $(HANDOFF_CORNERS)

# handoff-lib remakes the views that the models come from, then writes the
# models of both modes; handoff-lib-func and handoff-lib-shift write one mode's
# models from the views as they stand in $(HANDOFF).
handoff-lib: handoff-netlist handoff-spef handoff-sdc
	$(HANDOFF_SUB_MAKE) handoff-lib-func handoff-lib-shift

handoff-lib-func handoff-lib-shift: handoff-lib-%:
	mkdir -p $(HANDOFF_WORK)/lib
	@for view in tarn_eq.v tarn_eq.$*.sdc $(foreach c,$(HANDOFF_LIB_CORNERS),tarn_eq_$(c).spef tarn_lane_$(c).spef); do \
	  test -s $(HANDOFF)/$$view || { echo "handoff: no $(HANDOFF)/$$view, which make handoff-lib writes first"; exit 1; }; \
	done
	$(foreach c,$(HANDOFF_LIB_CORNERS), \
	  $(call handoff_flat,$(c),$(HANDOFF)/tarn_eq.v,$(HANDOFF)/tarn_eq_$(c).spef,$(HANDOFF)/tarn_eq.$*.sdc) \
	  WORK_SDC=$(HANDOFF_WORK)/lib/model_$(call handoff_lib_tag,$*,$(c)).sdc VIEW=$(patsubst tarn_eq_%,%,$(call handoff_lib_name,$*,$(c))) \
	  LIB=$(HANDOFF)/$(call handoff_lib_name,$*,$(c)).lib LATENCY=$(HANDOFF_WORK)/lib/latency_$(call handoff_lib_tag,$*,$(c)).txt \
	  WIRE_GROWTH=$(HANDOFF_WORK)/lib/wire_growth_$(call handoff_lib_tag,$*,$(c)).txt \
	  $(HANDOFF_LIB_PORTS_$*) \
	  $(HANDOFF_RUN) $(HANDOFF_PROJECT)/flow/handoff/timing_model.tcl > $(HANDOFF_WORK)/lib/model_$(call handoff_lib_tag,$*,$(c)).log 2>&1 \
	  || { echo "handoff: $* $(c) model failed: $$(grep -m1 -E '^(Error|\[ERROR)' $(HANDOFF_WORK)/lib/model_$(call handoff_lib_tag,$*,$(c)).log)"; exit 1; }; \
	  $(HANDOFF_PY) $(HANDOFF_PROJECT)/scripts/handoff_lib.py --lib $(HANDOFF)/$(call handoff_lib_name,$*,$(c)).lib \
	    --latency $(HANDOFF_WORK)/lib/latency_$(call handoff_lib_tag,$*,$(c)).txt --library $(call handoff_lib_name,$*,$(c)) \
	    --mode $* --registers "$(HANDOFF_LIB_REGISTERS_$*)" || exit 1; \
	  $(HANDOFF_PY) $(HANDOFF_PROJECT)/scripts/handoff_wire_growth.py --lib $(HANDOFF)/$(call handoff_lib_name,$*,$(c)).lib \
	    --growth $(HANDOFF_WORK)/lib/wire_growth_$(call handoff_lib_tag,$*,$(c)).txt || exit 1;)

handoff-lef:
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)/lef
	ODB=$(HANDOFF_TOP_ODB) LEF=$(HANDOFF_WORK)/lef/abstract.lef STRAPS=$(HANDOFF_WORK)/lef/straps.txt \
	  SUPPLY_LAYERS="M8 M9" $(HANDOFF_RUN) $(HANDOFF_PROJECT)/flow/handoff/abstract.tcl > $(HANDOFF_WORK)/lef/abstract.log 2>&1
	$(HANDOFF_PY) $(HANDOFF_PROJECT)/scripts/handoff_lef.py --lef $(HANDOFF_WORK)/lef/abstract.lef \
	  --straps $(HANDOFF_WORK)/lef/straps.txt --supply-layers M8 M9 --obstruct M1 M2 M3 M4 M5 M6 M7 \
	  --out $(HANDOFF)/tarn_eq.lef

handoff-gds:
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	taskset -c $(HANDOFF_CPUS) $(PYTHON_EXE) $(HANDOFF_PROJECT)/scripts/handoff_gds.py --top $(HANDOFF_TOP_GDS) \
	  --lane $(HANDOFF_LANE_GDS) --lanes $(words $(HANDOFF_LANES)) --srams $(HANDOFF_SRAMS) \
	  --platform $(HANDOFF_PLATFORM) --out $(HANDOFF)/tarn_eq.gds --report $(HANDOFF_WORK)/gds.rpt

# Checks of the views. Each one runs in full and writes its report, and the
# target fails at the end if one did.
HANDOFF_CHECK_CORNERS ?= SS TT FF
HANDOFF_CHECK_LIB_MODES ?= func shift
HANDOFF_CHECK_LIB_SS ?= $(HANDOFF)/tarn_eq_slow.lib
HANDOFF_CHECK_LIB_TT ?= $(HANDOFF)/tarn_eq_typical.lib
HANDOFF_CHECK_LIB_FF ?= $(HANDOFF)/tarn_eq_fast.lib
HANDOFF_CHECK_SHIFT_LIB_SS ?= $(HANDOFF)/tarn_eq_shift_slow.lib
HANDOFF_CHECK_SHIFT_LIB_TT ?= $(HANDOFF)/tarn_eq_shift_typical.lib
HANDOFF_CHECK_SHIFT_LIB_FF ?= $(HANDOFF)/tarn_eq_shift_fast.lib
HANDOFF_CHECK_LEF ?= $(HANDOFF)/tarn_eq.lef
HANDOFF_CHECK_SDC_func ?= $(HANDOFF)/tarn_eq.func.sdc
HANDOFF_CHECK_SDC_shift ?= $(HANDOFF)/tarn_eq.shift.sdc
HANDOFF_CHECK_SDC_SESSIONS ?= func:SS func:FF shift:SS shift:FF

# The model is compared at one input slew and the constraints' output load,
# with the same tolerances in both modes. Its checks and clock latencies must
# lie within 2 ps of flat timing, which is a quarter of the smallest clock
# uncertainty (8 ps of hold) and well above the rounding of its tables. The
# layout tool writes clock-to-output arcs wider than flat timing, on the safe
# side, by an amount that grows with the path: up to 20 ps at SS (11 ps at FF)
# in release 1.1, and 28.6 ps at SS (19.8 at TT, 15.2 at FF) for one mac_clk
# output, m_axis_tdata[19], in release 1.2. That is let pass
# up to 30 ps, about 3% of the dsp_clk period and 1.2% of mac_clk's, and on
# the other side no more than the 2 ps.
HANDOFF_CHECK_SLEW ?= 20
HANDOFF_CHECK_LOAD ?= 5
HANDOFF_LIB_TOLERANCE ?= 2
HANDOFF_LIB_PESSIMISM ?= 30
HANDOFF_SDC_TOLERANCE ?= 0.01
handoff_probe = SLEW=$(HANDOFF_CHECK_SLEW) LOAD=$(HANDOFF_CHECK_LOAD) INPUT_PORTS="$(HANDOFF_INPUTS)" OUTPUT_PORTS="$(HANDOFF_OUTPUTS)"
handoff_probe_shift = SLEW=$(HANDOFF_CHECK_SLEW) LOAD=$(HANDOFF_CHECK_LOAD) \
	  INPUT_PORTS="$(HANDOFF_SHIFT_INPUTS)" OUTPUT_PORTS="$(HANDOFF_SHIFT_OUTPUTS)"

# The models are judged a second time at a slow input edge, where the late
# delay of a long input wire has grown to its full value.
HANDOFF_CHECK_SLOW_SLEW ?= 80

handoff-check:
	@mkdir -p $(HANDOFF_CHECK); status=0; \
	for check in lib lef sdc; do \
	  echo "== make handoff-check-$$check"; \
	  $(MAKE) --no-print-directory -f $(HANDOFF_PROJECT)/mk/handoff.mk handoff-check-$$check || status=1; \
	done; \
	echo "== make handoff-check-lib at $(HANDOFF_CHECK_SLOW_SLEW) ps"; \
	$(MAKE) --no-print-directory -f $(HANDOFF_PROJECT)/mk/handoff.mk handoff-check-lib \
	  HANDOFF_CHECK=$(HANDOFF_CHECK)/slew_$(HANDOFF_CHECK_SLOW_SLEW) HANDOFF_CHECK_SLEW=$(HANDOFF_CHECK_SLOW_SLEW) || status=1; \
	tail -q -n1 $(HANDOFF_CHECK)/lib_*.rpt $(HANDOFF_CHECK)/slew_$(HANDOFF_CHECK_SLOW_SLEW)/lib_*.rpt \
	  $(HANDOFF_CHECK)/lef.rpt $(HANDOFF_CHECK)/sdc_*.rpt > $(HANDOFF_CHECK)/handoff_check.rpt 2>&1 || status=1; \
	cat $(HANDOFF_CHECK)/handoff_check.rpt; \
	exit $$status

# The flat side reads the top's netlist and wires as the project's flat timing
# writes them from the database, not the hand-off's own files. Each model is
# judged against flat timing in its own mode, from the delivered constraints of
# that mode: the func models at the func ports, the shift models at the scan
# ports and in the insertion to the chain ends, which
# flow/handoff/liberty_check_chains.tcl measures into the lanes.
# $(1): mode, $(2): corner
handoff_check_model = $(if $(filter shift,$(1)),$(HANDOFF_CHECK_SHIFT_LIB_$(2)),$(HANDOFF_CHECK_LIB_$(2)))
handoff_check_label = $(if $(filter shift,$(1)),shift )$(2) at $(HANDOFF_CHECK_SLEW) ps
handoff_check_lib = \
	  $(call handoff_flat,$(2),$(HANDOFF_LANE_NETLIST) $(HANDOFF_CHECK)/flat_top/top.v,$(HANDOFF_CHECK)/flat_top/top.spef,$(HANDOFF)/tarn_eq.$(1).sdc) \
	    LEVEL=flat WORK_SDC=$(HANDOFF_CHECK)/flat_$(call handoff_lib_tag,$(1),$(2)).sdc \
	    FIGURES=$(HANDOFF_CHECK)/lib_flat_$(call handoff_lib_tag,$(1),$(2)).txt \
	    $(if $(filter shift,$(1)),$(handoff_probe_shift) $(HANDOFF_SHIFT_CHAINS) \
	      LATENCY_FIGURES=$(HANDOFF_CHECK)/lib_chains_$(call handoff_lib_tag,$(1),$(2)).txt,$(handoff_probe)) \
	    $(HANDOFF_RUN) $(HANDOFF_PROJECT)/flow/handoff/$(if $(filter shift,$(1)),liberty_check_chains.tcl,liberty_check.tcl) \
	    > $(HANDOFF_CHECK)/lib_flat_$(call handoff_lib_tag,$(1),$(2)).log 2>&1; \
	  LEVEL=model CORNER=$(2) MODEL=$(call handoff_check_model,$(1),$(2)) WRAPPER=$(HANDOFF_CHECK)/wrapper.v WRAPPER_TOP=tarn_eq_probe \
	    SDC=$(HANDOFF)/tarn_eq.$(1).sdc FIGURES=$(HANDOFF_CHECK)/lib_model_$(call handoff_lib_tag,$(1),$(2)).txt \
	    $(if $(filter shift,$(1)),$(handoff_probe_shift),$(handoff_probe)) \
	    $(HANDOFF_RUN) $(HANDOFF_PROJECT)/flow/handoff/liberty_check.tcl > $(HANDOFF_CHECK)/lib_model_$(call handoff_lib_tag,$(1),$(2)).log 2>&1; \
	  if ! $(HANDOFF_PY) $(HANDOFF_PROJECT)/scripts/handoff_liberty_check.py compare \
	    --flat $(HANDOFF_CHECK)/lib_flat_$(call handoff_lib_tag,$(1),$(2)).txt \
	    --model $(HANDOFF_CHECK)/lib_model_$(call handoff_lib_tag,$(1),$(2)).txt --lib $(call handoff_check_model,$(1),$(2)) \
	    --corner $(2) --slew $(HANDOFF_CHECK_SLEW) --tolerance $(HANDOFF_LIB_TOLERANCE) --pessimism $(HANDOFF_LIB_PESSIMISM) \
	    --library $(call handoff_lib_name,$(1),$(2)) \
	    --label "$(call handoff_check_label,$(1),$(2))" \
	    $(if $(filter shift,$(1)),--latency $(HANDOFF_CHECK)/lib_chains_$(call handoff_lib_tag,$(1),$(2)).txt --registers "chain ends") \
	    --out $(HANDOFF_CHECK)/lib_$(call handoff_lib_tag,$(1),$(2)).rpt > /dev/null 2>&1; then \
	    status=1; \
	    [ -s $(HANDOFF_CHECK)/lib_$(call handoff_lib_tag,$(1),$(2)).rpt ] \
	    || echo "FAIL $(call handoff_check_label,$(1),$(2)): no comparison ($$(grep -h -m1 -E '^(Error|\[ERROR)' \
	      $(HANDOFF_CHECK)/lib_flat_$(call handoff_lib_tag,$(1),$(2)).log $(HANDOFF_CHECK)/lib_model_$(call handoff_lib_tag,$(1),$(2)).log))" \
	      > $(HANDOFF_CHECK)/lib_$(call handoff_lib_tag,$(1),$(2)).rpt; \
	  fi; \
	  tail -1 $(HANDOFF_CHECK)/lib_$(call handoff_lib_tag,$(1),$(2)).rpt;

handoff-check-lib:
	mkdir -p $(HANDOFF_CHECK)/flat_top
	rm -f $(HANDOFF_CHECK)/lib_*.rpt
	ODB=$(HANDOFF_TOP_ODB) NETLIST=$(HANDOFF_CHECK)/flat_top/top.v SPEF=$(HANDOFF_CHECK)/flat_top/top.spef FLOW_HOME=$(FLOW_HOME) \
	  $(HANDOFF_RUN) $(HANDOFF_PROJECT)/flow/common/flat_netlist.tcl > $(HANDOFF_CHECK)/flat_top/netlist.log 2>&1 \
	  || { echo "FAIL flat netlist of $(HANDOFF_TOP_ODB)" | tee $(HANDOFF_CHECK)/lib_netlist.rpt; exit 1; }
	$(HANDOFF_PY) $(HANDOFF_PROJECT)/scripts/handoff_liberty_check.py wrapper --netlist $(HANDOFF_TOP_NETLIST) \
	  --cell tarn_eq --top tarn_eq_probe --out $(HANDOFF_CHECK)/wrapper.v
	@status=0; \
	$(foreach m,$(HANDOFF_CHECK_LIB_MODES),$(foreach c,$(HANDOFF_CHECK_CORNERS),$(call handoff_check_lib,$(m),$(c)))) \
	exit $$status

handoff-check-lef:
	mkdir -p $(HANDOFF_CHECK)
	rm -f $(HANDOFF_CHECK)/lef.rpt
	@LEVEL=lef LEF_FILES="$(HANDOFF_TECH_LEF) $(HANDOFF_CHECK_LEF)" CELL=tarn_eq DUMP=$(HANDOFF_CHECK)/lef_abstract.txt \
	  $(HANDOFF_RUN) $(HANDOFF_PROJECT)/flow/handoff/lef_dump.tcl > $(HANDOFF_CHECK)/lef_abstract.log 2>&1; \
	LEVEL=def LEF_FILES="$(HANDOFF_TECH_LEF) $(HANDOFF_CELL_LEFS) $(HANDOFF_PLATFORM)/lef/fakeram_256x128.lef $(HANDOFF_LANE_VIEWS)/tarn_lane.lef" \
	  DEF=$(HANDOFF_TOP_DEF) DUMP=$(HANDOFF_CHECK)/lef_def.txt \
	  $(HANDOFF_RUN) $(HANDOFF_PROJECT)/flow/handoff/lef_dump.tcl > $(HANDOFF_CHECK)/lef_def.log 2>&1; \
	$(HANDOFF_PY) $(HANDOFF_PROJECT)/scripts/handoff_lef_check.py --lef $(HANDOFF_CHECK)/lef_abstract.txt \
	  --def $(HANDOFF_CHECK)/lef_def.txt --supply-layers M8 M9 --obstruct M1 M2 M3 M4 M5 M6 M7 \
	  --out $(HANDOFF_CHECK)/lef.rpt > /dev/null 2>&1; status=$$?; \
	[ -s $(HANDOFF_CHECK)/lef.rpt ] || echo "FAIL abstract: no comparison ($$(grep -h -m1 -E '^(Error|\[ERROR)' $(HANDOFF_CHECK)/lef_*.log))" > $(HANDOFF_CHECK)/lef.rpt; \
	tail -1 $(HANDOFF_CHECK)/lef.rpt; \
	exit $$status

# Both constraint sets in sessions of their own, on the hand-off's wires.
handoff-check-sdc:
	mkdir -p $(HANDOFF_CHECK)
	rm -f $(HANDOFF_CHECK)/sdc_*.rpt
	@status=0; \
	for session in $(HANDOFF_CHECK_SDC_SESSIONS); do \
	  mode=$${session%%:*}; corner=$${session##*:}; \
	  case $$mode in func) signoff=$(HANDOFF_SDC_func); handoff=$(HANDOFF_CHECK_SDC_func);; \
	    shift) signoff=$(HANDOFF_SDC_shift); handoff=$(HANDOFF_CHECK_SDC_shift);; esac; \
	  case $$corner in SS) view=slow;; TT) view=typical;; FF) view=fast;; esac; \
	  for side in signoff handoff; do \
	    if [ $$side = signoff ]; then sdc=$$signoff; else sdc=$$handoff; fi; \
	    CORNER=$$corner LIB_VT="$(HANDOFF_LIB_VT)" FLOW_HOME=$(FLOW_HOME) \
	      EXTRA_LIBS="$(HANDOFF_SRAM_LIB) $(HANDOFF_LANE_VIEWS)/tarn_lane_$$view.lib" \
	      ODB=$(HANDOFF_TOP_ODB) SPEF=$(HANDOFF)/tarn_eq_$$corner.spef SDC=$$sdc \
	      FIGURES=$(HANDOFF_CHECK)/sdc_$${side}_$${mode}_$$corner.txt \
	      $(HANDOFF_RUN) $(HANDOFF_PROJECT)/flow/handoff/sdc_timing.tcl > $(HANDOFF_CHECK)/sdc_$${side}_$${mode}_$$corner.log 2>&1; \
	  done; \
	  if ! $(HANDOFF_PY) $(HANDOFF_PROJECT)/scripts/handoff_sdc_check.py \
	    --signoff $(HANDOFF_CHECK)/sdc_signoff_$${mode}_$$corner.txt --handoff $(HANDOFF_CHECK)/sdc_handoff_$${mode}_$$corner.txt \
	    --handoff-log $(HANDOFF_CHECK)/sdc_handoff_$${mode}_$$corner.log --label "$$mode $$corner" \
	    --tolerance $(HANDOFF_SDC_TOLERANCE) --out $(HANDOFF_CHECK)/sdc_$${mode}_$$corner.rpt > /dev/null 2>&1; then \
	    status=1; \
	    [ -s $(HANDOFF_CHECK)/sdc_$${mode}_$$corner.rpt ] || echo "FAIL $$mode $$corner: no comparison ($$(grep -h -m1 -E '^(Error|\[ERROR)' $(HANDOFF_CHECK)/sdc_*_$${mode}_$$corner.log))" > $(HANDOFF_CHECK)/sdc_$${mode}_$$corner.rpt; \
	  fi; \
	  tail -1 $(HANDOFF_CHECK)/sdc_$${mode}_$$corner.rpt; \
	done; \
	exit $$status

# Bad inputs, each of which must fail its check with its own reason: the
# typical model offered as the slow one, the slow shift model with its scan_clk
# latency to the chain ends written 5 ps late, the slow model given its input
# wires' growth a second time, a signal pin moved to another
# layer in the abstract, the func constraints with the slow dsp_clk latency
# 30 ps late and with a port pattern that matches nothing, an output's worst
# hold or setup path in the hand-off figures started at another register than
# the sign-off's worst path without credit, the lane's netlist
# given twice, and a lane count that the GDS does not hold. HANDOFF_SELFTEST_CASES
# picks some of them.
HANDOFF_SELFTEST ?= $(HANDOFF_PROJECT)/build/handoff_selftest
HANDOFF_SELFTEST_CASES ?= lib_corner lib_shift_latency wire_growth_twice lef_pin_layer sdc_late sdc_unmatched sdc_output_start netlist_twice gds_lanes
HANDOFF_SUB_MAKE = $(MAKE) --no-print-directory -f $(HANDOFF_PROJECT)/mk/handoff.mk

handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)/views
	sed '/^  PIN sym_valid$$/,/^  END sym_valid$$/s/LAYER M4 ;/LAYER M6 ;/' $(HANDOFF)/tarn_eq.lef > $(HANDOFF_SELFTEST)/views/pin_layer.lef
	! cmp -s $(HANDOFF)/tarn_eq.lef $(HANDOFF_SELFTEST)/views/pin_layer.lef
	sed '/^set dsp_clk_late /a set dsp_clk_late [expr {$$dsp_clk_late + 30}]' $(HANDOFF)/tarn_eq.func.sdc > $(HANDOFF_SELFTEST)/views/late.sdc
	grep -q 'dsp_clk_late + 30' $(HANDOFF_SELFTEST)/views/late.sdc
	sed '0,/get_ports smp_\*/s//get_ports smpl_*/' $(HANDOFF)/tarn_eq.func.sdc > $(HANDOFF_SELFTEST)/views/unmatched.sdc
	grep -q 'get_ports smpl_\*' $(HANDOFF_SELFTEST)/views/unmatched.sdc
	awk '/timing_type : (min|max)_clock_tree_path;/ { tree = 1 } /timing\(\)|pin\(/ { tree = 0 } \
	  tree && /^ *values\("/ { match($$0, /"[^"]*"/); n = split(substr($$0, RSTART + 1, RLENGTH - 2), v, ","); \
	    s = sprintf("%.3f", v[1] + 5); for (i = 2; i <= n; i++) s = s sprintf(",%.3f", v[i] + 5); \
	    $$0 = substr($$0, 1, RSTART) s substr($$0, RSTART + RLENGTH - 1) } 1' \
	  $(HANDOFF)/tarn_eq_shift_slow.lib > $(HANDOFF_SELFTEST)/views/shift_latency.lib
	test $$(diff $(HANDOFF)/tarn_eq_shift_slow.lib $(HANDOFF_SELFTEST)/views/shift_latency.lib | grep -c '^>') -eq 4
	@status=0; \
	expect() { \
	  name=$$1; report=$$2; reason=$$3; shift 3; \
	  case " $(HANDOFF_SELFTEST_CASES) " in *" $$name "*) ;; *) return;; esac; \
	  if "$$@" > $(HANDOFF_SELFTEST)/$$name.log 2>&1; then \
	    echo "selftest $$name: FAIL: the check passed"; status=1; \
	  elif ! tail -1 $$report 2>/dev/null | grep -q "^FAIL.*$$reason"; then \
	    echo "selftest $$name: FAIL: failed without '$$reason': $$(tail -1 $$report 2>/dev/null)"; status=1; \
	  else \
	    echo "selftest $$name: pass: $$(tail -1 $$report | cut -c1-200)"; \
	  fi; \
	}; \
	expect lib_corner $(HANDOFF_SELFTEST)/lib_corner/lib_SS.rpt "differ" \
	  $(HANDOFF_SUB_MAKE) handoff-check-lib HANDOFF_CHECK=$(HANDOFF_SELFTEST)/lib_corner HANDOFF_CHECK_CORNERS=SS \
	  HANDOFF_CHECK_LIB_MODES=func HANDOFF_CHECK_LIB_SS=$(HANDOFF)/tarn_eq_typical.lib; \
	expect lib_shift_latency $(HANDOFF_SELFTEST)/lib_shift_latency/lib_shift_SS.rpt "clock latency scan_clk" \
	  $(HANDOFF_SUB_MAKE) handoff-check-lib HANDOFF_CHECK=$(HANDOFF_SELFTEST)/lib_shift_latency HANDOFF_CHECK_CORNERS=SS \
	  HANDOFF_CHECK_LIB_MODES=shift HANDOFF_CHECK_SHIFT_LIB_SS=$(HANDOFF_SELFTEST)/views/shift_latency.lib; \
	expect lef_pin_layer $(HANDOFF_SELFTEST)/lef_pin_layer/lef.rpt "sym_valid" \
	  $(HANDOFF_SUB_MAKE) handoff-check-lef HANDOFF_CHECK=$(HANDOFF_SELFTEST)/lef_pin_layer \
	  HANDOFF_CHECK_LEF=$(HANDOFF_SELFTEST)/views/pin_layer.lef; \
	expect sdc_late $(HANDOFF_SELFTEST)/sdc_late/sdc_func_SS.rpt "differ" \
	  $(HANDOFF_SUB_MAKE) handoff-check-sdc HANDOFF_CHECK=$(HANDOFF_SELFTEST)/sdc_late HANDOFF_CHECK_SDC_SESSIONS=func:SS \
	  HANDOFF_CHECK_SDC_func=$(HANDOFF_SELFTEST)/views/late.sdc; \
	expect sdc_unmatched $(HANDOFF_SELFTEST)/sdc_unmatched/sdc_func_SS.rpt "read:" \
	  $(HANDOFF_SUB_MAKE) handoff-check-sdc HANDOFF_CHECK=$(HANDOFF_SELFTEST)/sdc_unmatched HANDOFF_CHECK_SDC_SESSIONS=func:SS \
	  HANDOFF_CHECK_SDC_func=$(HANDOFF_SELFTEST)/views/unmatched.sdc; \
	expect netlist_twice $(HANDOFF_SELFTEST)/netlist_twice.log "defined in" \
	  $(HANDOFF_PY) $(HANDOFF_PROJECT)/scripts/handoff_verilog.py --top $(HANDOFF_LANE_NETLIST) --lane $(HANDOFF_LANE_NETLIST) \
	  --lef $(HANDOFF_CELL_LEFS) --out $(HANDOFF_SELFTEST)/netlist_twice.v; \
	cp $(HANDOFF)/tarn_eq_slow.lib $(HANDOFF_SELFTEST)/views/corrected.lib; \
	expect wire_growth_twice $(HANDOFF_SELFTEST)/wire_growth_twice.log "holds the growth already" \
	  $(HANDOFF_PY) $(HANDOFF_PROJECT)/scripts/handoff_wire_growth.py --lib $(HANDOFF_SELFTEST)/views/corrected.lib \
	  --growth $(HANDOFF_WORK)/lib/wire_growth_SS.txt; \
	sed '0,/^output \(min\|max\) credited \([^ ]*\) \([^ ]*\) \([^ ]*\) \(m_axis_[^ ]*\)$$/s//output \1 credited \2 \3 u_other_start \5/' \
	  $(HANDOFF_CHECK)/sdc_handoff_func_FF.txt > $(HANDOFF_SELFTEST)/views/output_start.txt; \
	expect sdc_output_start $(HANDOFF_SELFTEST)/sdc_output_start.rpt "port path output" \
	  $(HANDOFF_PY) $(HANDOFF_PROJECT)/scripts/handoff_sdc_check.py --signoff $(HANDOFF_CHECK)/sdc_signoff_func_FF.txt \
	  --handoff $(HANDOFF_SELFTEST)/views/output_start.txt --handoff-log $(HANDOFF_CHECK)/sdc_handoff_func_FF.log \
	  --label func_FF --tolerance 0.01 --out $(HANDOFF_SELFTEST)/sdc_output_start.rpt; \
	expect gds_lanes $(HANDOFF_SELFTEST)/gds_lanes.rpt "instances of tarn_lane" \
	  taskset -c $(HANDOFF_CPUS) $(PYTHON_EXE) $(HANDOFF_PROJECT)/scripts/handoff_gds.py --top $(HANDOFF_TOP_GDS) \
	  --lane $(HANDOFF_LANE_GDS) --lanes 7 --srams $(HANDOFF_SRAMS) --platform $(HANDOFF_PLATFORM) \
	  --out $(HANDOFF_SELFTEST)/gds_lanes.gds --report $(HANDOFF_SELFTEST)/gds_lanes.rpt; \
	exit $$status
