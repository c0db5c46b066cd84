ifndef EQCHECK_MK
EQCHECK_MK := 1

EQCHECK_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(EQCHECK_PROJECT)/tools/tools.mk

EQCHECK ?= eqcheck
EQCHECK_WALL ?= 600
FLOW_HOME ?= /opt/orfs/flow

# eqcheck refuses any path through a symbolic link, and build/ may be one.
EQCHECK_BUILD_REAL := $(shell readlink -f $(EQCHECK_PROJECT)/build)
EQCHECK_BUILD = $(EQCHECK_BUILD_REAL)/eqcheck

# slow corner libraries of the thresholds that synthesis mixes
EQCHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_VTS ?= LVT RVT
EQCHECK_LIBS := $(foreach vt,$(EQCHECK_VTS),\
  $(foreach group,SIMPLE AO OA,$(EQCHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
eqcheck_comma := ,
eqcheck_space := $(eqcheck_empty) $(eqcheck_empty)
EQCHECK_LIB_LIST = $(subst $(eqcheck_space),$(eqcheck_comma) ,$(strip $(patsubst %,'%',$(EQCHECK_LIBS))))

# lane
EQCHECK_LANE_RTL := $(EQCHECK_PROJECT)/rtl/tarn_lane.sv
EQCHECK_LANE_RESULTS = $(EQCHECK_BUILD_REAL)/tarn_lane/results/asap7/tarn_lane/base
EQCHECK_LANE_STAGES = $(EQCHECK_BUILD_REAL)/tarn_lane/synth/stages
EQCHECK_LANE_TAPS ?= TAPCELL_ASAP7_75t_L

# The RTL ties scan_out low while the layout drives it from the chains, so
# the port goes from the reference and, as a plain wire, from a copy of the
# netlist. With scan_en held at 0 the scan flops then act as their D twins.
#
# $(call eqcheck_lane_job,FOLDER,NETLIST)
define eqcheck_lane_job
	mkdir -p $(1)/in
	rm -f $(1)/in/* $(1)/report.json $(1)/eqcheck.log
	$(GATESYN) ref --top tarn_lane --remove-port scan_out --findings $(1)/in/ref.findings \
	  -o $(1)/in/ref.v $(EQCHECK_LANE_RTL) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
	perl -0pe 's/\(\s*scan_out\s*,/(/; s/,\s*scan_out\s*,/,/; s/,\s*scan_out\s*\)/)/; s/\boutput(\s+\[\d+:\d+\]\s+scan_out\s*;)/wire$$1/' \
	  $(2) > $(1)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'tarn_lane'" \
	  "verilog_design2_top: 'tarn_lane'" \
	  "liberty_files: [$(EQCHECK_LIB_LIST)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['dsp_clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['$(EQCHECK_LANE_STAGES)']" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: $(EQCHECK_WALL)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(1)/job.yaml
	cd $(1) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out | sed 's/^.*\] //'; \
	  echo "$(notdir $(1)): eqcheck exit $$status"; exit $$status; }
endef

.PHONY: lane-equivalence lane-equivalence-synth lane-equivalence-placed

lane-equivalence: lane-equivalence-synth lane-equivalence-placed

lane-equivalence-synth:
	$(MAKE) --no-print-directory -f $(EQCHECK_PROJECT)/mk/flow_lane.mk lane-synth
	$(call eqcheck_lane_job,$(EQCHECK_BUILD)/tarn_lane_synth,$(EQCHECK_BUILD_REAL)/tarn_lane/synth/tarn_lane.v)

# The netlist after global placement holds the scan flops, the stitched
# chains and the port buffers. Tap cells have no function and are left out.
lane-equivalence-placed: lane-equivalence-synth
	$(MAKE) --no-print-directory -f $(EQCHECK_PROJECT)/mk/checks.mk lane-global-place
	mkdir -p $(EQCHECK_BUILD)/tarn_lane_placed
	printf '%s\n' "read_db $(EQCHECK_LANE_RESULTS)/3_3_place_gp.odb" \
	  "write_verilog -remove_cells {$(EQCHECK_LANE_TAPS)} $(EQCHECK_BUILD)/tarn_lane_placed/placed.v" \
	  > $(EQCHECK_BUILD)/tarn_lane_placed/write_netlist.tcl
	$(PNR_RUN) $(EQCHECK_BUILD)/tarn_lane_placed/write_netlist.tcl > $(EQCHECK_BUILD)/tarn_lane_placed/write_netlist.log 2>&1 \
	  || { cat $(EQCHECK_BUILD)/tarn_lane_placed/write_netlist.log; exit 1; }
	$(call eqcheck_lane_job,$(EQCHECK_BUILD)/tarn_lane_placed,$(EQCHECK_BUILD)/tarn_lane_placed/placed.v)

endif
