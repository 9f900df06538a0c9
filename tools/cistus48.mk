# DERIVATIVE CISTUS48: 48 LANES FOR 1.5 US ROUNDS
# The RTL of release 1.1 at six lane sites a pass, under the top module
# cistus48. The patch in derivative/ is applied to a copy of the 1.1 RTL, as
# the 1.1 patch is applied to a copy of rtl/.
D48_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
D48_BUILD := $(D48_ROOT)/build/cistus48
D48_STAMPS := $(D48_BUILD)/stamps
D48_RTL := $(D48_BUILD)/rtl
D48_SYNTH := $(D48_BUILD)/synth
D48_PATCHES := $(sort $(wildcard $(D48_ROOT)/derivative/*.patch))
D48_SOURCES = $(sort $(patsubst $(D48_RTL)/cistus.sv,$(D48_RTL)/cistus48.sv,$(addprefix $(D48_RTL)/,$(notdir $(SYNTH_SOURCES)))))

.PHONY: d48-rtl d48-design d48-synth

# PATCHED RTL
$(D48_STAMPS)/rtl: $(ECO_RTL)/patched FORCE
	$(call stamp,$(ECO_SOURCES) $(D48_PATCHES))

d48-rtl: $(D48_RTL)/patched

$(D48_RTL)/patched: $(D48_STAMPS)/rtl
	rm -rf $(D48_RTL)
	mkdir -p $(D48_RTL)/rtl
	cp $(ECO_SOURCES) $(D48_RTL)/rtl/
	cd $(D48_RTL) && for patch in $(D48_PATCHES); do patch -p1 -E --no-backup-if-mismatch < $$patch || exit 1; done
	mv $(D48_RTL)/rtl/*.sv $(D48_RTL)/ && rmdir $(D48_RTL)/rtl
	touch $@

# SYNTHESIS
$(D48_STAMPS)/synth: $(D48_RTL)/patched FORCE
	$(call stamp,$(D48_SOURCES) $(FLOW_ROOT)/tools/synth.tcl $(FLOW_ROOT)/constraints/func.sdc,$(DONT_USE))

d48-synth: $(D48_SYNTH)/cistus48.v

$(D48_SYNTH)/cistus48.v: $(D48_STAMPS)/synth
	@mkdir -p $(D48_SYNTH)
	cd $(FLOW_ROOT) && FLOW_HOME=$(FLOW_HOME) SYNTH_DIR=$(D48_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=cistus48 \
		SYNTH_SDC=constraints/func.sdc SYNTH_SOURCES='$(D48_SOURCES)' \
		$(GATESYN) tools/synth.tcl > $(D48_SYNTH)/synth.log 2>&1 || { tail -20 $(D48_SYNTH)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(D48_SYNTH)/synth.log

# LAYOUT
# The flow variant base of the design cistus48, in a work folder of its own,
# with the options of release 1.2 (DATAFLOW_* in dataflow.mk).
D48_FLOW := $(D48_BUILD)/flow
D48_RESULTS := $(D48_FLOW)/results/asap7/cistus48/base
D48_REPORTS := $(D48_FLOW)/reports/asap7/cistus48/base
D48_LOGS := $(D48_FLOW)/logs/asap7/cistus48/base
D48_CONFIG := $(D48_ROOT)/flow/cistus48.mk
D48_SDC = $(FLOW_SDC) $(D48_ROOT)/flow/flow_dataflow.sdc
D48_CTS_ARGS = $(DATAFLOW_CTS_ARGS)
D48_HOLD_ARGS = $(DATAFLOW_HOLD_ARGS)

ORFS_D48 = $(MAKE) --no-print-directory -C $(D48_FLOW) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(D48_CONFIG) FLOW_VARIANT=base WORK_HOME=$(D48_FLOW) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DATAFLOW_DONT_USE)' \
	TRUNK_LAYERS_TCL=$(FLOW_ROOT)/tools/trunk_layers.tcl CTS_ARGS='$(D48_CTS_ARGS)' \
	HOLD_REPAIR_ARGS='$(D48_HOLD_ARGS)' \
	-o $(D48_RESULTS)/1_2_yosys.v -o $(D48_RESULTS)/1_2_yosys.sdc

D48_FLOORPLAN_SCRIPTS = $(D48_CONFIG) $(DATAFLOW_CONFIG) $(addprefix $(FLOW_ROOT)/flow/,config.mk outline.tcl pins_frozen.tcl cistus48_pins.def scan_swap.tcl \
	macros_dataflow.tcl macros_cistus48.tcl macro_procs.tcl taps.tcl power_grid.tcl power_grid_cistus48.tcl)
D48_PLACE_SCRIPTS = $(DATAFLOW_PLACE_SCRIPTS) $(FLOW_ROOT)/flow/regions_release_cistus48.tcl
D48_ROUTE_SCRIPTS = $(DATAFLOW_ROUTE_SCRIPTS)

.PHONY: d48-floorplan d48-place d48-cts d48-route d48-eco d48-final

$(D48_STAMPS)/floorplan: $(D48_SYNTH)/cistus48.v FORCE
	$(call stamp,$(D48_SYNTH)/cistus48.v $(D48_SDC) $(D48_FLOORPLAN_SCRIPTS),$(DATAFLOW_DONT_USE))

$(D48_STAMPS)/place: $(D48_STAMPS)/floorplan $(D48_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(D48_STAMPS)/floorplan $(D48_PLACE_SCRIPTS))

$(D48_STAMPS)/cts: $(D48_STAMPS)/place $(D48_RESULTS)/3_place.odb FORCE
	$(call stamp,$(D48_STAMPS)/place $(CTS_SCRIPTS),$(D48_CTS_ARGS) $(D48_HOLD_ARGS))

$(D48_STAMPS)/route: $(D48_STAMPS)/cts $(D48_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(D48_STAMPS)/cts $(D48_ROUTE_SCRIPTS))

$(D48_STAMPS)/eco: $(D48_STAMPS)/route $(D48_RESULTS)/5_route.odb FORCE
	$(call stamp,$(D48_STAMPS)/route $(ECO_SCRIPTS) $(FLOW_ROOT)/flow/hold_branch.tcl $(D48_SDC),$(D48_HOLD_ARGS))

d48-floorplan: $(D48_RESULTS)/2_floorplan.odb

$(D48_RESULTS)/2_floorplan.odb: $(D48_STAMPS)/floorplan
	@mkdir -p $(D48_RESULTS)
	cp $(D48_SYNTH)/cistus48.v $(D48_RESULTS)/1_2_yosys.v
	cp $(FLOW_ROOT)/flow/flow_dataflow.sdc $(D48_RESULTS)/1_2_yosys.sdc
	$(ORFS_D48) do-1_synth do-floorplan

d48-place: $(D48_RESULTS)/3_place.odb $(D48_BUILD)/3_place.def

$(D48_RESULTS)/3_place.odb: $(D48_STAMPS)/place | $(D48_RESULTS)/2_floorplan.odb
	$(ORFS_D48) do-place

d48-cts: $(D48_RESULTS)/4_cts.odb

$(D48_RESULTS)/4_cts.odb: $(D48_STAMPS)/cts
	$(ORFS_D48) do-cts

d48-route: $(D48_RESULTS)/5_route.odb

$(D48_RESULTS)/5_route.odb: $(D48_STAMPS)/route
	$(ORFS_D48) do-route

$(D48_BUILD)/3_place.def: $(D48_RESULTS)/3_place.odb
	cd $(D48_FLOW) && PLACED_DB=$< PLACED_DEF=$@ $(LAYPNR) -exit -no_init $(FLOW_ROOT)/flow/write_def.tcl > $(D48_BUILD)/write_def.log 2>&1

# ECO AFTER ROUTING
d48-eco: $(D48_RESULTS)/5_eco.odb

$(D48_RESULTS)/5_eco.odb: $(D48_STAMPS)/eco
	$(call eco_run,$(D48_RESULTS)/5_route.odb,$(D48_REPORTS)/5_route_drc.rpt,$(D48_RESULTS)/5_eco,$(D48_REPORTS),base,$(ORFS_D48),$(D48_LOGS))
	cp $(D48_RESULTS)/5_route.sdc $(D48_RESULTS)/5_eco.sdc

$(D48_RESULTS)/5_eco.sdc $(D48_RESULTS)/5_eco.spef $(D48_REPORTS)/5_eco_drc.rpt $(D48_REPORTS)/5_eco.rpt: $(D48_RESULTS)/5_eco.odb ;

# FINAL DATABASE, DEF AND GDS
d48-final: $(D48_BUILD)/final.def $(D48_BUILD)/final.gds

$(D48_RESULTS)/6_final.def: $(D48_RESULTS)/5_eco.odb
	cp $(D48_RESULTS)/5_eco.odb $(D48_RESULTS)/6_1_fill.odb
	cp $(D48_RESULTS)/5_eco.sdc $(D48_RESULTS)/6_1_fill.sdc
	cp $(D48_RESULTS)/5_eco.sdc $(D48_RESULTS)/6_final.sdc
	$(ORFS_D48) do-6_report elapsed

$(D48_RESULTS)/6_final.gds: $(D48_RESULTS)/6_final.def
	$(ORFS_D48) do-gds

$(D48_RESULTS)/6_final.odb $(D48_RESULTS)/6_final.spef: $(D48_RESULTS)/6_final.def ;

$(D48_BUILD)/final.def: $(D48_RESULTS)/6_final.def
	cp $< $@

$(D48_BUILD)/final.gds: $(D48_RESULTS)/6_final.gds
	cp $< $@

# PINS FROM THE FIRST PLACEMENT
# The flow variant pins places the pins after global placement; its placed
# DEF's pin section is written to flow/cistus48_pins.def, which is committed.
D48_PINS_RESULTS := $(D48_FLOW)/results/asap7/cistus48/pins
ORFS_D48_PINS = $(ORFS_D48) FLOW_VARIANT=pins -o $(D48_PINS_RESULTS)/1_2_yosys.v -o $(D48_PINS_RESULTS)/1_2_yosys.sdc

.PHONY: d48-pins

d48-pins: $(D48_SYNTH)/cistus48.v
	rm -rf $(D48_PINS_RESULTS)
	@mkdir -p $(D48_PINS_RESULTS)
	cp $(D48_SYNTH)/cistus48.v $(D48_PINS_RESULTS)/1_2_yosys.v
	cp $(FLOW_ROOT)/flow/flow_dataflow.sdc $(D48_PINS_RESULTS)/1_2_yosys.sdc
	$(ORFS_D48_PINS) do-1_synth do-floorplan do-place
	cd $(D48_FLOW) && PLACED_DB=$(D48_PINS_RESULTS)/3_place.odb PLACED_DEF=$(D48_PINS_RESULTS)/3_place.def \
		$(LAYPNR) -exit -no_init $(FLOW_ROOT)/flow/write_def.tcl > $(D48_PINS_RESULTS)/write_def.log 2>&1
	{ echo "# Pins of cistus48 as its first placement put them, written by make d48-pins"; \
	  sed -n -e '/^VERSION /p' -e '/^DIVIDERCHAR /p' -e '/^BUSBITCHARS /p' -e '/^DESIGN /p' -e '/^UNITS /p' -e '/^DIEAREA /p' $(D48_PINS_RESULTS)/3_place.def; \
	  sed -n '/^PINS /,/^END PINS/p' $(D48_PINS_RESULTS)/3_place.def; \
	  echo "END DESIGN"; } > $(FLOW_ROOT)/flow/cistus48_pins.def
	grep -c ' + PLACED ' $(FLOW_ROOT)/flow/cistus48_pins.def

# PLACEMENT WITHOUT REGIONS
# The flow variant scattered places the base layout's floorplan without the
# engine and correction regions (flow/cistus48_scattered.mk), so the region
# report has a layout of this floorplan that must fail.
D48_SCATTERED_RESULTS := $(D48_FLOW)/results/asap7/cistus48/scattered
ORFS_D48_SCATTERED = $(ORFS_D48) DESIGN_CONFIG=$(D48_ROOT)/flow/cistus48_scattered.mk FLOW_VARIANT=scattered \
	-o $(D48_SCATTERED_RESULTS)/1_2_yosys.v -o $(D48_SCATTERED_RESULTS)/1_2_yosys.sdc

.PHONY: d48-scattered

d48-scattered: $(D48_SCATTERED_RESULTS)/3_place.odb

$(D48_SCATTERED_RESULTS)/3_place.odb: $(D48_RESULTS)/2_floorplan.odb $(D48_ROOT)/flow/cistus48_scattered.mk $(D48_PLACE_SCRIPTS)
	rm -rf $(D48_SCATTERED_RESULTS)
	@mkdir -p $(D48_SCATTERED_RESULTS)
	cp $(D48_RESULTS)/1_2_yosys.v $(D48_RESULTS)/1_2_yosys.sdc $(D48_RESULTS)/2_floorplan.odb $(D48_RESULTS)/2_floorplan.sdc $(D48_SCATTERED_RESULTS)/
	$(ORFS_D48_SCATTERED) do-place

# RELEASE 1.3
# cistus48 on its locked outline: the final DEF must equal that of cistus48-8
# byte for byte. It needs the patched RTL of release 1.1, not the layouts of
# the releases of cistus.
RELEASE_1_3_DEF_SHA256 := d8839f2cbcabd83b7337b103f46412564cf3ff688b63b9a41770ba4f5dbe2811

.PHONY: release-1.3

release-1.3: $(D48_BUILD)/final.def $(D48_BUILD)/final.gds
	@sum=$$(sha256sum $(D48_BUILD)/final.def | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_1_3_DEF_SHA256)" ]; then echo "release 1.3: final DEF of cistus48 $$sum, equal to cistus48-8"; \
	else echo "FAIL release 1.3: final DEF of cistus48 $$sum, cistus48-8 has $(RELEASE_1_3_DEF_SHA256)"; exit 1; fi
