# RELEASE 1.2: THE 1.1 RTL PLACED AND ROUTED AGAIN ALONG THE DATA FLOW
# The netlist is the synthesis of the patched RTL of release 1.1, and the pins
# are those of the 1.1 final DEF, so release 1.2 builds on release 1.1.
DATAFLOW_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
DATAFLOW_BUILD := $(DATAFLOW_ROOT)/build/dataflow
DATAFLOW_STAMPS := $(DATAFLOW_BUILD)/stamps
DATAFLOW_RESULTS := $(FLOW_BUILD)/results/asap7/cistus/dataflow
DATAFLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/cistus/dataflow
DATAFLOW_LOGS := $(FLOW_BUILD)/logs/asap7/cistus/dataflow
DATAFLOW_CONFIG := $(DATAFLOW_ROOT)/flow/dataflow.mk
DATAFLOW_PINS := $(ECO_BUILD)/final.def
DATAFLOW_SDC = $(FLOW_SDC) $(DATAFLOW_ROOT)/flow/flow_dataflow.sdc

# CELLS
# The list of release 1.0; hold repair frees the delay cells for itself
# (HOLD_REPAIR_CELLS in the settings).
DATAFLOW_DONT_USE = $(DONT_USE)

# The tree builder spends skew on setup unless it is bounded, and hold repair
# then pays for it. Route-8's tree spread 69 ps; 40 ps leaves it some of that.
DATAFLOW_CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_slew 45 -max_skew 40

# Hold repair pads only the ends that miss its margin. By default it also
# pads ends that meet it, which gave 2,439 cells for 151 missing ends in the
# ECO stage of this floorplan (dataflow-3); with -hold_missed_only that stage
# took 119. The setup margin keeps 50 ps of setup slack on the paths it
# lengthens.
DATAFLOW_HOLD_ARGS = -setup_margin 50 -hold_missed_only

ORFS_DATAFLOW = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DATAFLOW_CONFIG) FLOW_VARIANT=dataflow WORK_HOME=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DATAFLOW_DONT_USE)' \
	TRUNK_LAYERS_TCL=$(FLOW_ROOT)/tools/trunk_layers.tcl CTS_ARGS='$(DATAFLOW_CTS_ARGS)' \
	PIN_SOURCE_DEF=$(DATAFLOW_PINS) HOLD_REPAIR_ARGS='$(DATAFLOW_HOLD_ARGS)' \
	-o $(DATAFLOW_RESULTS)/1_2_yosys.v -o $(DATAFLOW_RESULTS)/1_2_yosys.sdc

DATAFLOW_FLOORPLAN_SCRIPTS = $(DATAFLOW_CONFIG) $(addprefix $(FLOW_ROOT)/flow/,config.mk outline.tcl pins_frozen.tcl scan_swap.tcl \
	macros_dataflow.tcl macro_procs.tcl taps.tcl power_grid.tcl)
DATAFLOW_PLACE_SCRIPTS = $(PLACE_SCRIPTS) $(addprefix $(FLOW_ROOT)/flow/,regions_dataflow.tcl regions_release.tcl)
DATAFLOW_ROUTE_SCRIPTS = $(ROUTE_SCRIPTS) $(FLOW_ROOT)/flow/route_dataflow.tcl

.PHONY: dataflow-floorplan dataflow-place dataflow-cts dataflow-route dataflow-eco dataflow-final release-1.2

# STAMPS
$(DATAFLOW_STAMPS)/floorplan: $(ECO_SYNTH)/cistus.v $(DATAFLOW_PINS) FORCE
	$(call stamp,$(ECO_SYNTH)/cistus.v $(DATAFLOW_PINS) $(DATAFLOW_SDC) $(DATAFLOW_FLOORPLAN_SCRIPTS),$(DATAFLOW_DONT_USE))

$(DATAFLOW_STAMPS)/place: $(DATAFLOW_STAMPS)/floorplan $(DATAFLOW_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(DATAFLOW_STAMPS)/floorplan $(DATAFLOW_PLACE_SCRIPTS))

$(DATAFLOW_STAMPS)/cts: $(DATAFLOW_STAMPS)/place $(DATAFLOW_RESULTS)/3_place.odb FORCE
	$(call stamp,$(DATAFLOW_STAMPS)/place $(CTS_SCRIPTS),$(DATAFLOW_CTS_ARGS) $(DATAFLOW_HOLD_ARGS))

$(DATAFLOW_STAMPS)/route: $(DATAFLOW_STAMPS)/cts $(DATAFLOW_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(DATAFLOW_STAMPS)/cts $(DATAFLOW_ROUTE_SCRIPTS))

$(DATAFLOW_STAMPS)/eco: $(DATAFLOW_STAMPS)/route $(DATAFLOW_RESULTS)/5_route.odb FORCE
	$(call stamp,$(DATAFLOW_STAMPS)/route $(ECO_SCRIPTS) $(FLOW_ROOT)/flow/hold_branch.tcl $(DATAFLOW_SDC),$(DATAFLOW_HOLD_ARGS))

# FLOORPLAN TO ROUTING
dataflow-floorplan: $(DATAFLOW_RESULTS)/2_floorplan.odb

$(DATAFLOW_RESULTS)/2_floorplan.odb: $(DATAFLOW_STAMPS)/floorplan
	@mkdir -p $(DATAFLOW_RESULTS)
	cp $(ECO_SYNTH)/cistus.v $(DATAFLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_ROOT)/flow/flow_dataflow.sdc $(DATAFLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS_DATAFLOW) do-1_synth do-floorplan

dataflow-place: $(DATAFLOW_RESULTS)/3_place.odb

$(DATAFLOW_RESULTS)/3_place.odb: $(DATAFLOW_STAMPS)/place | $(DATAFLOW_RESULTS)/2_floorplan.odb
	$(ORFS_DATAFLOW) do-place

dataflow-cts: $(DATAFLOW_RESULTS)/4_cts.odb

$(DATAFLOW_RESULTS)/4_cts.odb: $(DATAFLOW_STAMPS)/cts
	$(ORFS_DATAFLOW) do-cts

dataflow-route: $(DATAFLOW_RESULTS)/5_route.odb

$(DATAFLOW_RESULTS)/5_route.odb: $(DATAFLOW_STAMPS)/route
	$(ORFS_DATAFLOW) do-route

# ECO AFTER ROUTING
dataflow-eco: $(DATAFLOW_RESULTS)/5_eco.odb

$(DATAFLOW_RESULTS)/5_eco.odb: $(DATAFLOW_STAMPS)/eco
	$(call eco_run,$(DATAFLOW_RESULTS)/5_route.odb,$(DATAFLOW_REPORTS)/5_route_drc.rpt,$(DATAFLOW_RESULTS)/5_eco,$(DATAFLOW_REPORTS),dataflow,$(ORFS_DATAFLOW))
	cp $(DATAFLOW_RESULTS)/5_route.sdc $(DATAFLOW_RESULTS)/5_eco.sdc

$(DATAFLOW_RESULTS)/5_eco.sdc $(DATAFLOW_RESULTS)/5_eco.spef $(DATAFLOW_REPORTS)/5_eco_drc.rpt $(DATAFLOW_REPORTS)/5_eco.rpt: $(DATAFLOW_RESULTS)/5_eco.odb ;

# FINAL DATABASE, DEF AND GDS
dataflow-final: $(DATAFLOW_BUILD)/final.def $(DATAFLOW_BUILD)/final.gds

$(DATAFLOW_RESULTS)/6_final.def: $(DATAFLOW_RESULTS)/5_eco.odb
	cp $(DATAFLOW_RESULTS)/5_eco.odb $(DATAFLOW_RESULTS)/6_1_fill.odb
	cp $(DATAFLOW_RESULTS)/5_eco.sdc $(DATAFLOW_RESULTS)/6_1_fill.sdc
	cp $(DATAFLOW_RESULTS)/5_eco.sdc $(DATAFLOW_RESULTS)/6_final.sdc
	$(ORFS_DATAFLOW) do-6_report elapsed

$(DATAFLOW_RESULTS)/6_final.gds: $(DATAFLOW_RESULTS)/6_final.def
	$(ORFS_DATAFLOW) do-gds

$(DATAFLOW_RESULTS)/6_final.odb $(DATAFLOW_RESULTS)/6_final.spef: $(DATAFLOW_RESULTS)/6_final.def ;

$(DATAFLOW_BUILD)/final.def: $(DATAFLOW_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(DATAFLOW_BUILD)/final.gds: $(DATAFLOW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(DATAFLOW_BUILD)/3_place.def: $(DATAFLOW_RESULTS)/3_place.odb
	cd $(FLOW_BUILD) && PLACED_DB=$< PLACED_DEF=$@ $(LAYPNR) -exit -no_init $(FLOW_ROOT)/flow/write_def.tcl > $(DATAFLOW_BUILD)/write_def.log 2>&1

# SYNTHESIS FOR THE EQUIVALENCE CHECK
# A copy, since the checker reads the synthesis from its own folder and
# refuses a path through a link.
$(DATAFLOW_BUILD)/synth/cistus.v: $(ECO_SYNTH)/cistus.v
	rm -rf $(DATAFLOW_BUILD)/synth
	@mkdir -p $(DATAFLOW_BUILD)
	cp -r $(ECO_SYNTH) $(DATAFLOW_BUILD)/synth

# RELEASE 1.2
# The final DEF must equal that of dataflow-7 byte for byte.
RELEASE_1_2_DEF_SHA256 := 9ea806da1a34c6d727d57ad41ec1e7d456d178b72d6d656be843a788120bd955

release-1.2: release-1.1 $(DATAFLOW_BUILD)/final.def $(DATAFLOW_BUILD)/final.gds $(DATAFLOW_BUILD)/synth/cistus.v
	@sum=$$(sha256sum $(DATAFLOW_BUILD)/final.def | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_1_2_DEF_SHA256)" ]; then echo "release 1.2: final DEF $$sum, equal to dataflow-7"; \
	else echo "FAIL release 1.2: final DEF $$sum, dataflow-7 has $(RELEASE_1_2_DEF_SHA256)"; exit 1; fi
