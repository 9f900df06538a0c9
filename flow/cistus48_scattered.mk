# Derivative cistus48 placed without its engine and correction regions, the bad
# input of the region report. Only what differs from cistus48.mk is set here.
include $(dir $(lastword $(MAKEFILE_LIST)))cistus48.mk

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
