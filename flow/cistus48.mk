# Derivative cistus48: the settings of release 1.2 on a floorplan of its own.
# Only what differs is set here.
include $(dir $(lastword $(MAKEFILE_LIST)))dataflow.mk

# DESIGN
export DESIGN_NAME = cistus48
export DESIGN_NICKNAME = cistus48
export SYNTH_NETLIST_FILES = $(CISTUS_ROOT)/build/cistus48/synth/cistus48.v

# FLOORPLAN
# The outline was derived from the derivative's first synthesis by the rule
# of the floorplan note (section Outline) and is frozen: 618 rows by 4,450
# sites, a core of 240.300 by 166.860 um, as low as the root memories allow.
export OUTLINE_FROZEN = 618 4450
# PINS
# The first layout (flow variant pins, make d48-pins) places the pins after
# global placement, within the sides that pins_cistus48.tcl gives them. Every
# other layout reads them from cistus48_pins.def, written from that placement,
# and fixes them (pins_frozen.tcl of release 1.2).
ifeq ($(FLOW_VARIANT),pins)
export FOOTPRINT_TCL =
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_cistus48.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
else
export PIN_SOURCE_DEF = $(FLOW_DIR)/cistus48_pins.def
endif

# MACROS
# The macros of release 1.2, upright, with the engine bands 0.2 um wider so
# that the rows beside the hand-off and edge-store columns keep a tap. The Z
# column stands against the east edge, since the correction pins lie under it,
# and the Z hand-off flush with that edge (macros_cistus48.tcl), so that no
# stretch east of the column is left too narrow for rows.
export ENGINE_BAND = 16.2
export EAST_GAP = 0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_cistus48.tcl

# POWER GRID
# That of release 1.2, with more M8 straps over the height of a memory beyond
# a rail's last supply column and M5 straps at half the pitch over it
# (power_grid_cistus48.tcl).
export PDN_TCL = $(FLOW_DIR)/power_grid_cistus48.tcl

# PLACEMENT
# Those of release 1.2 (regions_dataflow.tcl), which place the bands by the
# roots and memory rows that they find; after global placement, the correction
# port's output buffers and the registers behind them are set down at their
# pins (regions_release_cistus48.tcl).
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/regions_release_cistus48.tcl

# HOLD
# Sign-off read hold at FF 2.4 ps below the flow on cistus48-3 (+2.4 ps
# against +4.8 ps), so the ECO stage repairs hold to 8 ps for the +5 ps that
# the derivative aims at in sign-off.
export ECO_HOLD_MARGIN = 8
