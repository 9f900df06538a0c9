ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(ROOT)/build/flow
STAMPS := $(BUILD)/stamps
SYNTH := $(BUILD)/synth
RESULTS := $(BUILD)/results/asap7/cistus/base
REPORTS := $(BUILD)/reports/asap7/cistus/base
NUM_CORES ?= 8
SYNTH_THREADS ?= 4

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad

# Flops map to DFFHQN only, for the swap to SDFH; the platform's list is replaced
# here because its config overwrites the design's.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

ORFS = $(MAKE) --no-print-directory -C $(BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place def report picture check-floorplan FORCE

# STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage is redone for new content, never for a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_SOURCES ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
FLOW_SDC = $(ROOT)/flow/flow.sdc $(ROOT)/constraints/func.sdc
FLOORPLAN_SCRIPTS = $(addprefix $(ROOT)/flow/,config.mk pins.tcl scan_swap.tcl macros.tcl taps.tcl power_grid.tcl)
PLACE_SCRIPTS = $(addprefix $(ROOT)/flow/,place.tcl scan_stitch.tcl)

$(STAMPS)/synth: FORCE
	$(call stamp,$(SYNTH_SOURCES) $(ROOT)/tools/synth.tcl $(ROOT)/constraints/func.sdc,$(DONT_USE))

$(STAMPS)/floorplan: $(SYNTH)/cistus.v FORCE
	$(call stamp,$(SYNTH)/cistus.v $(FLOW_SDC) $(FLOORPLAN_SCRIPTS),$(DONT_USE))

$(STAMPS)/place: $(STAMPS)/floorplan $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(STAMPS)/floorplan $(PLACE_SCRIPTS))

# SYNTHESIS
synth: $(SYNTH)/cistus.v

$(SYNTH)/cistus.v: $(STAMPS)/synth
	@mkdir -p $(SYNTH)
	cd $(ROOT) && FLOW_HOME=$(FLOW_HOME) SYNTH_DIR=$(SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
		SYNTH_SDC=constraints/func.sdc SYNTH_SOURCES='$(SYNTH_SOURCES)' \
		$(GATESYN) tools/synth.tcl > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH)/synth.log

# FLOORPLAN
# The netlist and the layout's constraints go straight to the flow's results,
# so the flow never synthesizes.
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(SYNTH)/cistus.v $(RESULTS)/1_2_yosys.v
	cp $(ROOT)/flow/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# PLACEMENT
place: $(RESULTS)/3_place.odb $(BUILD)/3_place.def

$(RESULTS)/3_place.odb: $(STAMPS)/place | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

def: $(BUILD)/3_place.def

$(BUILD)/3_place.def: $(RESULTS)/3_place.odb
	cd $(BUILD) && $(LAYPNR) -exit -no_init $(ROOT)/flow/write_def.tcl > $(BUILD)/write_def.log 2>&1

# REPORTS
report: $(REPORTS)/place_summary.rpt

$(REPORTS)/place_summary.rpt: $(RESULTS)/3_place.odb
	cd $(BUILD) && FLOW_HOME=$(FLOW_HOME) CISTUS_ROOT=$(ROOT) REPORT_DIR=$(REPORTS) PLACED_DB=$< \
		$(LAYPNR) -threads $(NUM_CORES) -exit -no_init $(ROOT)/flow/report_place.tcl > $(BUILD)/report_place.log 2>&1
	cat $@

# CHECKS AND PICTURE
# The floorplan is checked before placement and again once the chains are stitched.
check-floorplan: $(RESULTS)/3_place.odb
	cd $(ROOT) && CHECK_DB=$(RESULTS)/2_floorplan.odb FLOW_CONFIG=flow/config.mk \
		$(LAYPNR) -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 \
		|| { grep -E '^(FAIL|NOTE|check_floorplan)' $(BUILD)/check_floorplan.log; exit 1; }
	cd $(ROOT) && CHECK_DB=$(RESULTS)/3_place.odb FLOW_CONFIG=flow/config.mk \
		$(LAYPNR) -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/check_placed.log 2>&1 \
		|| { grep -E '^(FAIL|NOTE|check_floorplan)' $(BUILD)/check_placed.log; exit 1; }
	grep -h '^check_floorplan' $(BUILD)/check_floorplan.log $(BUILD)/check_placed.log

picture: $(BUILD)/3_place.png

$(BUILD)/3_place.png: $(BUILD)/3_place.def
	rm -f $(BUILD)/3_place_full.png
	cd $(BUILD) && FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(ROOT)/flow/picture.tcl > $(BUILD)/picture.log 2>&1
	convert $(BUILD)/3_place_full.png -resize 1000x -colors 32 $@
