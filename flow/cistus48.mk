# Derivative cistus48: the settings of release 1.2 on a floorplan of its own.
# Only what differs is set here.
include $(dir $(lastword $(MAKEFILE_LIST)))dataflow.mk

# DESIGN
export DESIGN_NAME = cistus48
export DESIGN_NICKNAME = cistus48
export SYNTH_NETLIST_FILES = $(CISTUS_ROOT)/build/cistus48/synth/cistus48.v

# FLOORPLAN
# The outline was derived from the first synthesis of the derivative by the
# rule of the floorplan note (section Outline) and is frozen: 586 rows by
# 4,693 sites, a core of 253.422 by 158.220 um.
export OUTLINE_FROZEN = 586 4693
# The first layout places the pins after global placement, within the sides
# that pins_cistus48.tcl gives them.
export FOOTPRINT_TCL =
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_cistus48.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_cistus48.tcl
export PDN_TCL = $(FLOW_DIR)/power_grid_cistus48.tcl

# PLACEMENT
# Those of release 1.2 (regions_dataflow.tcl), which place the bands by the
# roots and memory rows that they find.
