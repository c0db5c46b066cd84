ifndef ACTIVITY_MK
ACTIVITY_MK := 1

ACTIVITY_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ACTIVITY_PROJECT)/tools/simulator.mk

# A netlist run as in simulate_netlist that also writes, when the run ends,
# the switching activity under one scope (a dotted instance path) as SAIF,
# counted from a time in the design's finest precision (1 ps with the bench).
# poppy leaves out a toggle at that first tick and one at the tick the run
# ends in. It lists the nets of each module instance and none inside a cell
# (a `celldefine module) or inside any module that holds a specify block.
#
# $(call simulate_activity,LOG,TOP,FILES,PLUSARGS,SAIF,SCOPE,FROM)
simulate_activity = $(POPPY) sim -nospecify --threads $(TOOL_THREADS) $(3) --top $(2) $(4) \
  --activity $(5) --activity-scope $(6) --activity-from $(7) > $(1) 2>&1

endif
