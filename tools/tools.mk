ifndef TOOLS_MK
TOOLS_MK := 1
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
TOOL_THREADS ?= 4

# $(call synthesize,DESIGN,SDC,OUT_DIR,RTL_FILES)
synthesize = env SYNTH_THREADS=$(TOOL_THREADS) $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(3)/synth.log 2>&1

# the layout tool's own bound on the spread of a clock tree, in ps
cts_skew_bound = -max_skew $(1)

# the layout tool, which the flow runs as OPENROAD_EXE
PNR_EXE := $(LAYPNR)

# laypnr's own settings for the top's layout, which the floorplan stage sources
# and the database keeps: a buffer on every port (without it dsp_rst_n met logic
# with no buffer between), and none of its repairs against crosstalk, which no
# limit asks for and which took some 12,000 buffers after global routing
TOP_PNR_SETTINGS = PNR_SETTINGS_TCL=$(TOOLS_DIR)/pnr_settings.tcl
PNR_RUN = $(LAYPNR) -exit -no_init -threads $(TOOL_THREADS)

# What the content stamps of synthesis and layout take from here: the synthesis
# script, and the command lines as written (the thread count stays unexpanded,
# since it does not change a result).
SYNTH_STAMP_FILES := $(TOOLS_DIR)/synth.tcl
SYNTH_STAMP_SETTING = $(GATESYN) $(value synthesize)
PNR_STAMP_SETTING = $(PNR_EXE) $(value cts_skew_bound)

endif
