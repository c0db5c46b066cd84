FIG_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FIG_PROJECT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# four cores, pinned, beside the other runs on the machine
FIG_CPUS ?= 8-11
FIG_RUN = taskset -c $(FIG_CPUS) $(PNR_RUN)
FIG_BUILD ?= $(FIG_PROJECT)/build/figures

# the final layouts (the same defaults as the flows')
LANE_RESULTS ?= $(FIG_PROJECT)/build/tarn_lane/results/asap7/tarn_lane/base
TOP_RESULTS ?= $(FIG_PROJECT)/build/tarn_eq/results/asap7/tarn_eq/base
FIG_LANE_ODB ?= $(LANE_RESULTS)/6_final.odb
FIG_LANE_PLACE_ODB ?= $(LANE_RESULTS)/3_place.odb
FIG_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
FIG_LANE_SPEF_SS ?= $(FIG_PROJECT)/build/tarn_lane/final_timing_SS.spef
FIG_LANE_SPEF_FF ?= $(FIG_PROJECT)/build/tarn_lane/final_timing_FF.spef
FIG_TOP_ODB ?= $(FIG_PROJECT)/build/tarn_eq/results/asap7/tarn_eq/final/6_final.odb

# the spares at global placement, before the legalizer moved them
FIG_LANE_GP_ODB ?= $(LANE_RESULTS)/3_5_place_spares.odb
FIG_TOP_GP_ODB ?= $(TOP_RESULTS)/3_5_place_spares.odb
FIG_TOP_PLACE_ODB ?= $(TOP_RESULTS)/3_place.odb
FIG_LANE_COUNTS ?= $(FIG_PROJECT)/build/tarn_lane/synth/counts.txt
FIG_TOP_COUNTS ?= $(FIG_PROJECT)/build/tarn_eq/synth/counts.txt

# the cells' flavours, the SRAMs' Liberty and the top's constraints per mode
FIG_LIB_VT ?= LVT RVT
FIG_SRAM_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
FIG_FUNC_SDC ?= $(FIG_PROJECT)/constraints/tarn_eq.func.sdc
FIG_SHIFT_SDC ?= $(FIG_PROJECT)/constraints/tarn_eq.shift.sdc
FIG_LANES ?= u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7

.PHONY: flat-timing flat-timing-selftest cell-figures cell-figures-selftest

# One session per corner and mode (the func and shift constraints do not mix
# in one session, and one corner is loaded per session), after one that
# writes the top's netlist and extracted wires from its database; that one is
# run again only when the content of the database or of its script changes,
# and its stamp is written once both files are. Each lane in FLAT_SPEF_LANES gets
# the lane's wires. A driver with loads but no wires fails the target beyond
# FLAT_MAX_UNANNOTATED per session: with every wire read there are none, and
# the only drivers left bare are unconnected outputs (full adders' CON and SN).
FLAT_SESSIONS ?= func:SS shift:SS func:FF shift:FF
FLAT_SPEF_LANES ?= $(FIG_LANES)
FLAT_MAX_UNANNOTATED ?= 0
FLAT_OUT ?= $(FIG_BUILD)
FLAT_TOP_DIR ?= $(FIG_BUILD)/flat_top
CONTENT_STAMP ?= $(PYTHON) $(FIG_PROJECT)/scripts/content_stamp.py --root $(FIG_PROJECT)
FLAT_SOURCE_STAMP = $(CONTENT_STAMP) $(FLAT_TOP_DIR)/source $(abspath $(FIG_TOP_ODB)) \
  $(FIG_PROJECT)/flow/common/flat_netlist.tcl

flat-timing:
	mkdir -p $(FLAT_OUT) $(FLAT_TOP_DIR)
	rm -f $(FLAT_OUT)/flat_timing.rpt $(FLAT_OUT)/flat_*_*.txt $(FLAT_OUT)/flat_*_*.log $(FLAT_OUT)/flat_*_*.paths \
	  $(FLAT_OUT)/flat_*_*.lane_arrivals.csv
	@odb=$(abspath $(FIG_TOP_ODB)); \
	if [ ! -f $$odb ]; then \
	  echo "FAIL no top database $$odb" | tee $(FLAT_OUT)/flat_timing.rpt; exit 1; \
	fi; \
	if ! $(FLAT_SOURCE_STAMP) --check || [ ! -s $(FLAT_TOP_DIR)/top.v ] || [ ! -s $(FLAT_TOP_DIR)/top.spef ]; then \
	  echo "flat timing: netlist and wires of $$odb"; \
	  rm -f $(FLAT_TOP_DIR)/source $(FLAT_TOP_DIR)/top.v $(FLAT_TOP_DIR)/top.spef; \
	  if ! ODB=$$odb NETLIST=$(FLAT_TOP_DIR)/top.v SPEF=$(FLAT_TOP_DIR)/top.spef FLOW_HOME=$(FLOW_HOME) \
	    $(FIG_RUN) $(FIG_PROJECT)/flow/common/flat_netlist.tcl > $(FLAT_TOP_DIR)/netlist.log 2>&1; then \
	    echo "FAIL top netlist and wires: $$(grep -m1 -E '^(Error|\[ERROR)' $(FLAT_TOP_DIR)/netlist.log) ($(FLAT_TOP_DIR)/netlist.log)" \
	      | tee $(FLAT_OUT)/flat_timing.rpt; exit 1; \
	  fi; \
	  $(FLAT_SOURCE_STAMP) || { echo "FAIL no stamp of $$odb" | tee $(FLAT_OUT)/flat_timing.rpt; exit 1; }; \
	fi
	@for session in $(FLAT_SESSIONS); do \
	  mode=$${session%%:*}; corner=$${session##*:}; \
	  case $$mode in func) sdc=$(abspath $(FIG_FUNC_SDC));; shift) sdc=$(abspath $(FIG_SHIFT_SDC));; \
	    *) echo "flat timing: no mode $$mode"; exit 1;; esac; \
	  case $$corner in SS) check=max; spef=$(abspath $(FIG_LANE_SPEF_SS));; FF) check=min; spef=$(abspath $(FIG_LANE_SPEF_FF));; \
	    *) echo "flat timing: no corner $$corner"; exit 1;; esac; \
	  base=$(FLAT_OUT)/flat_$${mode}_$${corner}; \
	  CORNER=$$corner LIB_VT="$(FIG_LIB_VT)" EXTRA_LIBS="$(FIG_SRAM_LIBS)" \
	    LANE_NETLIST=$(abspath $(FIG_LANE_NETLIST)) TOP_NETLIST=$(FLAT_TOP_DIR)/top.v TOP=tarn_eq LANE_MODULE=tarn_lane \
	    TOP_SPEF=$(FLAT_TOP_DIR)/top.spef LANE_SPEF=$$spef LANE_INSTS="$(FLAT_SPEF_LANES)" LANE_ALL="$(FIG_LANES)" \
	    SDC=$$sdc CHECK=$$check FIGURES=$$base.txt DETAIL=$$base.paths FLOW_HOME=$(FLOW_HOME) \
	    LANE_ARRIVALS=$$base.lane_arrivals.csv \
	    $(FIG_RUN) $(FIG_PROJECT)/flow/common/flat_timing.tcl > $$base.log 2>&1; \
	  echo "flat timing: $$mode $$corner: exit $$?, $$(grep -E '^(wns|seconds) ' $$base.txt 2>/dev/null | tr '\n' ' ')"; \
	done
	$(PYTHON) $(FIG_PROJECT)/scripts/flat_timing.py --lanes $(words $(FIG_LANES)) \
	  --max-unannotated $(FLAT_MAX_UNANNOTATED) \
	  --title "flat timing of $(abspath $(FIG_TOP_ODB)) with $(words $(FLAT_SPEF_LANES)) routed lanes" \
	  $(foreach s,$(FLAT_SESSIONS),--session $(subst :, ,$(s)) $(FLAT_OUT)/flat_$(subst :,_,$(s)).txt) \
	  --alone SS $(FIG_PROJECT)/build/tarn_lane/final_timing_SS.txt \
	  --alone FF $(FIG_PROJECT)/build/tarn_lane/final_timing_FF.txt \
	  --out $(FLAT_OUT)/flat_timing.rpt

# Three bad inputs, each of which must fail flat-timing with its own reason:
# the func constraints with dsp_clk cut to 500 ps, the last lane left without
# its wires, and the SRAMs left without a model.
FLAT_SELFTEST := $(FIG_BUILD)/selftest/flat
FIG_SUB_MAKE = $(MAKE) --no-print-directory -f $(FIG_PROJECT)/mk/figures.mk

flat-timing-selftest:
	rm -rf $(FLAT_SELFTEST)
	mkdir -p $(FLAT_SELFTEST)/sdc
	sed 's/-period 941 \[get_ports dsp_clk\]/-period 500 [get_ports dsp_clk]/' \
	  $(FIG_PROJECT)/constraints/tarn_eq.sdc > $(FLAT_SELFTEST)/sdc/tarn_eq.sdc
	grep -q -- '-period 500 \[get_ports dsp_clk\]' $(FLAT_SELFTEST)/sdc/tarn_eq.sdc
	cp $(abspath $(FIG_FUNC_SDC)) $(FLAT_SELFTEST)/sdc/tarn_eq.func.sdc
	@status=0; \
	expect() { \
	  name=$$1; reason=$$2; shift 2; \
	  if $(FIG_SUB_MAKE) flat-timing FLAT_OUT=$(FLAT_SELFTEST)/$$name "$$@" > $(FLAT_SELFTEST)/$$name.log 2>&1; then \
	    echo "selftest $$name: FAIL: flat-timing passed"; status=1; \
	  elif ! tail -1 $(FLAT_SELFTEST)/$$name/flat_timing.rpt | grep -q "^FAIL.*$$reason"; then \
	    echo "selftest $$name: FAIL: flat-timing failed without '$$reason': $$(tail -1 $(FLAT_SELFTEST)/$$name/flat_timing.rpt)"; status=1; \
	  else \
	    echo "selftest $$name: pass: $$(tail -1 $(FLAT_SELFTEST)/$$name/flat_timing.rpt | cut -c1-200)"; \
	  fi; \
	}; \
	expect period_500 "setup WNS" FLAT_SESSIONS=func:SS FIG_FUNC_SDC=$(FLAT_SELFTEST)/sdc/tarn_eq.func.sdc; \
	expect lane_wires "annotation" FLAT_SESSIONS=shift:FF FLAT_SPEF_LANES="$(filter-out $(lastword $(FIG_LANES)),$(FIG_LANES))"; \
	expect no_sram_model "did not finish" FLAT_SESSIONS=func:FF FIG_SRAM_LIBS=; \
	exit $$status

# One session per database: the lane's final and placed ones and the top's
# final one; scripts/cell_figures.py counts the whole from the top's lane
# instances and judges the SLVT share. The spares are counted apart, against
# each level's settings, and their clusters' centres are compared with those
# of the placements before legalization. The reach is judged on the placed
# databases, since the tree and the later repairs add buffers anywhere.
SLVT_LIMIT ?= 32
LANE_PLAN_UTILIZATION ?= 60
SPARE_MIN_SHARE ?= 1
CELLS_OUT ?= $(FIG_BUILD)

cell-figures:
	mkdir -p $(CELLS_OUT)
	rm -f $(CELLS_OUT)/cell_figures.rpt $(CELLS_OUT)/cells_*.txt $(CELLS_OUT)/cells_*.log
	@for level in lane:$(abspath $(FIG_LANE_ODB)) lane_place:$(abspath $(FIG_LANE_PLACE_ODB)) top:$(abspath $(FIG_TOP_ODB)) \
	  top_place:$(abspath $(FIG_TOP_PLACE_ODB)) lane_gp:$(abspath $(FIG_LANE_GP_ODB)) top_gp:$(abspath $(FIG_TOP_GP_ODB)); do \
	  name=$${level%%:*}; \
	  ODB=$${level#*:} LEVEL=$$name FIGURES=$(CELLS_OUT)/cells_$$name.txt \
	    $(FIG_RUN) $(FIG_PROJECT)/flow/common/cell_figures.tcl > $(CELLS_OUT)/cells_$$name.log 2>&1; \
	  echo "cell figures: $$name: exit $$?"; \
	done
	$(PYTHON) $(FIG_PROJECT)/scripts/cell_figures.py \
	  --lane $(CELLS_OUT)/cells_lane.txt --lane-place $(CELLS_OUT)/cells_lane_place.txt \
	  --top $(CELLS_OUT)/cells_top.txt --top-place $(CELLS_OUT)/cells_top_place.txt --lane-master tarn_lane \
	  --slvt-limit $(SLVT_LIMIT) --plan-utilization $(LANE_PLAN_UTILIZATION) \
	  --lane-gp $(CELLS_OUT)/cells_lane_gp.txt --top-gp $(CELLS_OUT)/cells_top_gp.txt \
	  --lane-settings $(FIG_PROJECT)/flow/tarn_lane/config.mk --top-settings $(FIG_PROJECT)/flow/tarn_eq/config.mk \
	  --lane-counts $(abspath $(FIG_LANE_COUNTS)) --top-counts $(abspath $(FIG_TOP_COUNTS)) \
	  --spare-min-share $(SPARE_MIN_SHARE) $(if $(SPARE_REACH_OVERRIDE),--spare-reach $(SPARE_REACH_OVERRIDE)) \
	  --out $(CELLS_OUT)/cell_figures.rpt

# Bad inputs, each of which must fail cell-figures with its own reason: the
# SLVT limit at -1, a scratch copy of the lane with every other RVT and LVT
# cell swapped to its SLVT twin, a lane database that is not there, a reach
# of 1 um, a spare share of at least 50%, and a copy of the lane with one
# spare removed. A last copy has three
# spares taken into use, which the report must count. The spares carry
# dont_touch, so the swap works on a copy with the marks lifted.
CELLS_SELFTEST := $(FIG_BUILD)/selftest/cells
SPARE_EDITS = ODB=$(abspath $(FIG_LANE_ODB)) $(FIG_RUN) $(FIG_PROJECT)/scripts/spare_edits.tcl

cell-figures-selftest:
	rm -rf $(CELLS_SELFTEST)
	mkdir -p $(CELLS_SELFTEST)
	OUT_ODB=$(CELLS_SELFTEST)/lane_released.odb RELEASE=1 $(SPARE_EDITS) > $(CELLS_SELFTEST)/lane_released.log 2>&1
	ODB=$(CELLS_SELFTEST)/lane_released.odb OUT_ODB=$(CELLS_SELFTEST)/lane_slvt.odb STEP=2 \
	  SLVT_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(FIG_RUN) $(FIG_PROJECT)/flow/common/slvt_swap.tcl > $(CELLS_SELFTEST)/lane_slvt.log 2>&1
	OUT_ODB=$(CELLS_SELFTEST)/lane_removed.odb REMOVE=spare_lane_3_inv_1 \
	  $(SPARE_EDITS) > $(CELLS_SELFTEST)/lane_removed.log 2>&1
	OUT_ODB=$(CELLS_SELFTEST)/lane_used.odb USE="spare_lane_0_inv_0/A spare_lane_0_nand_0/Y spare_lane_1_tielo/L" \
	  $(SPARE_EDITS) > $(CELLS_SELFTEST)/lane_used.log 2>&1
	@status=0; \
	expect() { \
	  name=$$1; reason=$$2; shift 2; \
	  if $(FIG_SUB_MAKE) cell-figures CELLS_OUT=$(CELLS_SELFTEST)/$$name "$$@" > $(CELLS_SELFTEST)/$$name.log 2>&1; then \
	    echo "selftest $$name: FAIL: cell-figures passed"; status=1; \
	  elif ! tail -1 $(CELLS_SELFTEST)/$$name/cell_figures.rpt | grep -q "^FAIL.*$$reason"; then \
	    echo "selftest $$name: FAIL: cell-figures failed without '$$reason': $$(tail -1 $(CELLS_SELFTEST)/$$name/cell_figures.rpt)"; status=1; \
	  else \
	    echo "selftest $$name: pass: $$(tail -1 $(CELLS_SELFTEST)/$$name/cell_figures.rpt | cut -c1-200)"; \
	  fi; \
	}; \
	expect limit_minus_1 "SLVT share" SLVT_LIMIT=-1; \
	expect lane_slvt "tarn_lane: SLVT share" FIG_LANE_ODB=$(CELLS_SELFTEST)/lane_slvt.odb; \
	expect no_lane_db "lane: database not read" FIG_LANE_ODB=$(CELLS_SELFTEST)/missing.odb; \
	expect reach_1um "lane_place: .* from its nearest cluster, over 1 + " SPARE_REACH_OVERRIDE=1; \
	expect share_50 "lane: spares .* synthesized cells, under 50%" SPARE_MIN_SHARE=50; \
	expect spare_removed "lane: 1 of .* clusters off SPARE_KINDS (spare_lane_3: 1 inv for 2)" \
	  FIG_LANE_ODB=$(CELLS_SELFTEST)/lane_removed.odb; \
	$(FIG_SUB_MAKE) cell-figures CELLS_OUT=$(CELLS_SELFTEST)/spares_used FIG_LANE_ODB=$(CELLS_SELFTEST)/lane_used.odb \
	  > $(CELLS_SELFTEST)/spares_used.log 2>&1; \
	if grep -q "^lane spares in use: 3: " $(CELLS_SELFTEST)/spares_used/cell_figures.rpt; then \
	  echo "selftest spares_used: pass: $$(grep '^lane spares in use' $(CELLS_SELFTEST)/spares_used/cell_figures.rpt | cut -c1-200)"; \
	else \
	  echo "selftest spares_used: FAIL: the report does not count 3 lane spares in use"; status=1; \
	fi; \
	exit $$status
