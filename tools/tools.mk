ifndef TOOLS_MK
TOOLS_MK := 1

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
TOOL_THREADS ?= 4

# $(call synthesize,DESIGN,SDC,OUT_DIR,RTL_FILES)
synthesize = env SYNTH_THREADS=$(TOOL_THREADS) $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(3)/synth.log 2>&1

# the layout tool's own bound on the spread of a clock tree, in ps
cts_skew_bound = -max_skew $(1)

# the layout tool, which the flow runs as OPENROAD_EXE
PNR_EXE := $(LAYPNR)
PNR_RUN = $(LAYPNR) -exit -no_init -threads $(TOOL_THREADS)

endif
