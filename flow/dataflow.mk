# Release 1.2: the settings of release 1.0, with the pins of release 1.1 and
# the macros placed along the data flow. Only what differs is set here.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CONSTRAINTS
# Those of release 1.0 with a bound on the outputs' edges (flow_dataflow.sdc)
export SDC_FILE = $(FLOW_DIR)/flow_dataflow.sdc
export CISTUS_FLOW_SDC = $(FLOW_DIR)/flow_dataflow.sdc

# FLOORPLAN
# Pins are read from the 1.1 final DEF (PIN_SOURCE_DEF) and fixed, so the
# flow places none.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_frozen.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_dataflow.tcl

# PLACEMENT
# The pre-decoder fills its part to about 61% before the tree, so the target
# density leaves it room without spilling into the engines' bands.
export PLACE_DENSITY = 0.66
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/regions_dataflow.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/regions_release.tcl

# CLOCK TREE
# The trunk ends at the core's centre, which the engines and the far west of
# the lane array are about equally far from.
export CLOCK_TRUNK_END = core

# HOLD
# Hold repair pads only the ends that miss its margin (HOLD_REPAIR_ARGS, set
# with the tools' options in the flow include), after the tree only those
# that miss by more than 10 ps, since the placement's estimates read hold that
# much low, and the rest on the routed extraction, in the ECO stage, to 5 ps.
# Hold repair alone may use the kit's delay cells, which stay barred for every
# other step, because port buffering and setup repair take them as the
# smallest buffers. It must leave 50 ps of setup slack on the paths it
# lengthens.
export HOLD_SLACK_MARGIN = -10
export ECO_HOLD_MARGIN = 5
export HOLD_REPAIR_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# The ends that hold repair leaves under the margin in the ECO stage, where a
# setup-critical path shares the last segment (the lanes' mul2 product bits),
# get delay cells on the short path's own first net, leaving 50 ps of setup
# slack where they can and 25 ps where they cannot. Hold at FF comes first.
export HOLD_BRANCH_CELLS = $(HOLD_REPAIR_CELLS)
export HOLD_BRANCH_SETUP_MARGIN = 50 25

# SETUP
# Sign-off read setup at SS about 10 ps above the flow (route-8, eco-2), and
# the release aims at 40 ps in sign-off, so global routing repairs to 20 ps
# and the ECO stage to 35 ps.
export SETUP_SLACK_MARGIN = 20
export ECO_SETUP_MARGIN = 35

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_dataflow.tcl
