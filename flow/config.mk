export CISTUS_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR = $(CISTUS_ROOT)/flow

# DESIGN
export DESIGN_NAME = cistus
export DESIGN_NICKNAME = cistus
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(CISTUS_ROOT)/build/flow/synth/cistus.v
export SDC_FILE = $(FLOW_DIR)/flow.sdc

# LIBRARIES
# LVT comes first, so flops, clock buffers and fillers are LVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
MACROS = fakeram7_128x64 fakeram_256x64 fakeram7_2048x39 fakeregfile_64x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The outline was derived from the netlist, 1.6:1 at 63% with scan flops and
# macros, as the floorplan note describes, and is frozen with the RTL.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/power_grid.tcl

# ROUTING LAYERS
# M8 and M9 carry only the power grid.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The trunk is built by hand before the tree, and the memories join the
# register tree after it. Timing is repaired in the hook, once the constraints
# have been read again with the tree's arrivals.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_post.tcl
export CISTUS_FLOW_SDC = $(FLOW_DIR)/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5

# ROUTING
# Global routing runs without timing weights. With them, two gcell edges at
# the south end of the roots were still one track over after repair, while M6
# over the middle of the roots was half empty.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 0
export SKIP_ANTENNA_REPAIR = 0

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# ECO AFTER ROUTING
# Setup is repaired with both corners loaded, which read 2.5 ps more slack at
# SS than the SS session alone on the reset-gated RTL, so setup repair aims
# 10 ps high. Sign-off read hold at FF 1.3 ps below the flow on route-7, so
# hold repair aims 3 ps high. On the layout of the two-stage requantizer that
# took 257 buffers, from +0.1 ps to +8.0 ps.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 3
