ifndef SIMULATOR_MK
SIMULATOR_MK := 1

SIMULATOR_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(SIMULATOR_PROJECT)/tools/tools.mk

POPPY ?= poppy

# A netlist runs in four states from X, with the kit's cell models and their
# timing left out. The run exits 1 on $error or $fatal.
#
# $(call simulate_netlist,LOG,TOP,DEFINES,FILES,PLUSARGS)
simulate_netlist = $(POPPY) sim -nospecify --threads $(TOOL_THREADS) \
  $(addprefix -D,$(3)) $(4) --top $(2) $(5) > $(1) 2>&1

endif
