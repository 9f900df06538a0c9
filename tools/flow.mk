FLOW_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_SYNTH := $(FLOW_BUILD)/synth
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/cistus/base
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/cistus/base
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/cistus/base
NUM_CORES ?= 8
SYNTH_THREADS ?= 4

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad

# Flops map to DFFHQN only, for the swap to SDFH; the platform's list is replaced
# here because its config overwrites the design's.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	TRUNK_LAYERS_TCL=$(FLOW_ROOT)/tools/trunk_layers.tcl CTS_ARGS='$(CTS_ARGS)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route eco eco-negative final def report picture flow-check equivalence FORCE

# The tree builder aims at 45 ps at the register clock pins at the slow
# corner, under sign-off's 60 ps at the typical one, which saves a level under
# the larger clock gates. Its own -max_slew is needed for that: it caps a
# clock-path transition limit from the constraints at twice the libraries' pace.
CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_slew 45
CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage is redone for new content, never for a new date. The
# hashes go to a file of this shell's own first, so that two make runs side by
# side (CI runs some steps at once) never share it; a missing input fails.
define stamp
	@mkdir -p $(@D)
	@tmp=$@.new.$$$$; { sha256sum $(1) && echo '$(2)'; } > $$tmp || { rm -f $$tmp; exit 1; }; \
		if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi
endef

SYNTH_SOURCES ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))

# LAYOUT UNDER CHECK
# The project's reports and the equivalence check read the layout of
# CHECK_VARIANT: base (release 1.0), eco (release 1.1, whose RTL and
# synthesis are the patched copy under ECO_BUILD), dataflow (release 1.2,
# the same RTL and synthesis, with a copy of the synthesis in its own folder)
# or cistus48 (the derivative, in its own work folder, cistus48.mk).
CHECK_VARIANT ?= base
ECO_BUILD ?= $(FLOW_ROOT)/build/eco
CHECK_TOP = cistus
CHECK_RESULTS = $(FLOW_BUILD)/results/asap7/cistus/$(CHECK_VARIANT)
CHECK_RESULT_REPORTS = $(FLOW_BUILD)/reports/asap7/cistus/$(CHECK_VARIANT)
ifeq ($(CHECK_VARIANT),eco)
CHECK_HOME = $(ECO_BUILD)
CHECK_SOURCES = $(addprefix $(ECO_BUILD)/rtl/,$(notdir $(SYNTH_SOURCES)))
else ifeq ($(CHECK_VARIANT),dataflow)
CHECK_HOME = $(FLOW_ROOT)/build/dataflow
CHECK_SOURCES = $(addprefix $(ECO_BUILD)/rtl/,$(notdir $(SYNTH_SOURCES)))
else ifeq ($(CHECK_VARIANT),cistus48)
CHECK_HOME = $(FLOW_ROOT)/build/cistus48
CHECK_SOURCES = $(D48_SOURCES)
CHECK_TOP = cistus48
CHECK_RESULTS = $(CHECK_HOME)/flow/results/asap7/cistus48/base
CHECK_RESULT_REPORTS = $(CHECK_HOME)/flow/reports/asap7/cistus48/base
else
CHECK_HOME = $(FLOW_BUILD)
CHECK_SOURCES = $(SYNTH_SOURCES)
endif
FLOW_SDC = $(FLOW_ROOT)/flow/flow.sdc $(FLOW_ROOT)/constraints/func.sdc
FLOORPLAN_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,config.mk outline.tcl pins.tcl scan_swap.tcl macros.tcl macro_procs.tcl taps.tcl power_grid.tcl)
PLACE_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,place.tcl scan_stitch.tcl repair_place.tcl)
CTS_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,clock_trunk.tcl clock_post.tcl scan_restitch.tcl) $(FLOW_ROOT)/tools/trunk_layers.tcl
ROUTE_SCRIPTS = $(FLOW_ROOT)/flow/route.tcl $(FLOW_ROOT)/tools/trunk_layers.tcl
ECO_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,eco.tcl eco_procs.tcl eco_timing.tcl) $(FLOW_ROOT)/constraints/shift.sdc $(FLOW_ROOT)/tools/trunk_layers.tcl

$(FLOW_STAMPS)/synth: FORCE
	$(call stamp,$(SYNTH_SOURCES) $(FLOW_ROOT)/tools/synth.tcl $(FLOW_ROOT)/constraints/func.sdc,$(DONT_USE))

$(FLOW_STAMPS)/floorplan: $(FLOW_SYNTH)/cistus.v FORCE
	$(call stamp,$(FLOW_SYNTH)/cistus.v $(FLOW_SDC) $(FLOORPLAN_SCRIPTS),$(DONT_USE))

$(FLOW_STAMPS)/place: $(FLOW_STAMPS)/floorplan $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(FLOW_STAMPS)/floorplan $(PLACE_SCRIPTS))

$(FLOW_STAMPS)/cts: $(FLOW_STAMPS)/place $(FLOW_RESULTS)/3_place.odb FORCE
	$(call stamp,$(FLOW_STAMPS)/place $(CTS_SCRIPTS),$(CTS_ARGS))

$(FLOW_STAMPS)/route: $(FLOW_STAMPS)/cts $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(FLOW_STAMPS)/cts $(ROUTE_SCRIPTS))

$(FLOW_STAMPS)/eco: $(FLOW_STAMPS)/route $(FLOW_RESULTS)/5_route.odb FORCE
	$(call stamp,$(FLOW_STAMPS)/route $(ECO_SCRIPTS) $(FLOW_SDC))

# SYNTHESIS
synth: $(FLOW_SYNTH)/cistus.v

$(FLOW_SYNTH)/cistus.v: $(FLOW_STAMPS)/synth
	@mkdir -p $(FLOW_SYNTH)
	cd $(FLOW_ROOT) && FLOW_HOME=$(FLOW_HOME) SYNTH_DIR=$(FLOW_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
		SYNTH_SDC=constraints/func.sdc SYNTH_SOURCES='$(SYNTH_SOURCES)' \
		$(GATESYN) tools/synth.tcl > $(FLOW_SYNTH)/synth.log 2>&1 || { tail -20 $(FLOW_SYNTH)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(FLOW_SYNTH)/synth.log

# FLOORPLAN
# The netlist and the layout's constraints go straight to the flow's results,
# so the flow never synthesizes.
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan
	@mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_SYNTH)/cistus.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_ROOT)/flow/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# PLACEMENT
place: $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/3_place.def

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place | $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place

# CLOCK TREE
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts
	$(ORFS) do-cts

# ROUTING
# Global and detailed routing and the filler cells, in one call of the flow.
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route
	$(ORFS) do-route

# ECO
# The routed design is extracted, and what fails at SS or FF is repaired, placed
# and routed again. Each corner and mode is then timed in a session of its own,
# before and after. With nothing to repair the routed database is copied.
# $(1) routed database, $(2) its router report, $(3) stem of the results,
# $(4) folder of the reports, $(5) the flow variant (base by default),
# $(6) the flow's command (that of release 1.0 by default), $(7) the flow's
# log folder (that of the variant of cistus by default)
define eco_run
	@mkdir -p $(4) $(or $(7),$(FLOW_BUILD)/logs/asap7/cistus/$(or $(5),base))
	@start=$$(date +%s); \
	$(or $(6),$(ORFS)) FLOW_VARIANT=$(or $(5),base) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$(notdir $(3)) \
		ECO_SOURCE=$(1) ECO_SOURCE_DRC=$(2) ECO_TARGET=$(3) ECO_REPORTS=$(4) > /dev/null \
		|| { grep -E '^(eco|\[ERROR)' $(or $(7),$(FLOW_BUILD)/logs/asap7/cistus/$(or $(5),base))/$(notdir $(3)).log; tail -5 $(or $(7),$(FLOW_BUILD)/logs/asap7/cistus/$(or $(5),base))/$(notdir $(3)).log; exit 1; }; \
	for stage in source eco; do \
		database=$(3).odb; parasitics=$(3).spef; \
		if [ $$stage = source ]; then database=$(1); parasitics=$(3)_source.spef; fi; \
		for corner in SS FF; do for mode in func flow shift; do \
			log=$(notdir $(3))_timing_$${stage}_$${corner}_$${mode}; \
			$(or $(6),$(ORFS)) FLOW_VARIANT=$(or $(5),base) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=$$log \
				ECO_STAGE=$$stage ECO_CORNER=$$corner ECO_MODE=$$mode ECO_DB=$$database ECO_SPEF=$$parasitics > /dev/null \
				|| { tail -5 $(or $(7),$(FLOW_BUILD)/logs/asap7/cistus/$(or $(5),base))/$$log.log; exit 1; }; \
			grep -h '^eco_timing:' $(or $(7),$(FLOW_BUILD)/logs/asap7/cistus/$(or $(5),base))/$$log.log > /dev/null || { echo "no figures in $$log.log"; exit 1; }; \
		done; done; \
	done; \
	{ cat $(4)/5_eco_changes.rpt; \
	  for stage in source eco; do for corner in SS FF; do for mode in func flow shift; do \
		grep -h '^eco_timing:' $(or $(7),$(FLOW_BUILD)/logs/asap7/cistus/$(or $(5),base))/$(notdir $(3))_timing_$${stage}_$${corner}_$${mode}.log | sed 's/^eco_timing: //'; \
	  done; done; done; \
	  echo "stage_run_time_s $$(( $$(date +%s) - start ))"; } > $(4)/5_eco.rpt
	@cat $(4)/5_eco.rpt
endef

eco: $(FLOW_RESULTS)/5_eco.odb

$(FLOW_RESULTS)/5_eco.odb: $(FLOW_STAMPS)/eco
	$(call eco_run,$(FLOW_RESULTS)/5_route.odb,$(FLOW_REPORTS)/5_route_drc.rpt,$(FLOW_RESULTS)/5_eco,$(FLOW_REPORTS))
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_eco.sdc

$(FLOW_RESULTS)/5_eco.sdc $(FLOW_RESULTS)/5_eco.spef $(FLOW_REPORTS)/5_eco_drc.rpt $(FLOW_REPORTS)/5_eco.rpt: $(FLOW_RESULTS)/5_eco.odb ;

# ECO ON A DAMAGED COPY
# The stage must repair a copy of the routed design in which a cell on the
# worst setup paths and the buffers with the most loads are downsized and a
# hold buffer is taken out, and route the changes clean. Its report with the
# change counts set to zero must fail the check that cells changed, and given a
# router report with one violation, the stage must fail.
ECO_DAMAGED := $(FLOW_BUILD)/eco-damaged

eco-negative: $(FLOW_RESULTS)/5_eco.odb
	@mkdir -p $(ECO_DAMAGED)
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/eco_damage.tcl RUN_LOG_NAME_STEM=eco_damage \
		DAMAGE_SOURCE=$(FLOW_RESULTS)/5_route.odb DAMAGE_SPEF=$(FLOW_RESULTS)/5_eco_source.spef \
		DAMAGE_TARGET=$(ECO_DAMAGED)/5_route > /dev/null
	grep '^eco_damage:' $(FLOW_LOGS)/eco_damage.log
	$(call eco_run,$(ECO_DAMAGED)/5_route.odb,$(ECO_DAMAGED)/5_route.drc.rpt,$(ECO_DAMAGED)/eco_damaged,$(ECO_DAMAGED))
	tclsh $(FLOW_ROOT)/scripts/eco_check.tcl $(ECO_DAMAGED)/5_eco.rpt eco changed
	! tclsh $(FLOW_ROOT)/scripts/eco_check.tcl $(ECO_DAMAGED)/5_eco.rpt source
	sed -e 's/^inserted [0-9]* resized [0-9]* removed [0-9]*/inserted 0 resized 0 removed 0/' \
		-e 's/^nets_rerouted [0-9]*/nets_rerouted 0/' $(ECO_DAMAGED)/5_eco.rpt > $(ECO_DAMAGED)/unchanged_eco.rpt
	! tclsh $(FLOW_ROOT)/scripts/eco_check.tcl $(ECO_DAMAGED)/unchanged_eco.rpt eco changed
	printf 'violation type: Short\n\tbbox = (1, 1) - (2, 2) on Layer M2\n' > $(ECO_DAMAGED)/bad_drc.rpt
	! $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_bad_drc \
		ECO_SOURCE=$(FLOW_RESULTS)/5_route.odb ECO_SOURCE_DRC=$(ECO_DAMAGED)/bad_drc.rpt \
		ECO_TARGET=$(ECO_DAMAGED)/bad ECO_REPORTS=$(ECO_DAMAGED)/bad > /dev/null
	grep '^eco: FAIL' $(FLOW_LOGS)/eco_bad_drc.log

# FINAL DATABASE, DEF AND GDS
# The final report starts from the ECO's database. The flow's fill step would
# only copy the routed database, since the design sets no metal fill, so the
# copy is made here.
final: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_eco.odb
	cp $(FLOW_RESULTS)/5_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/5_eco.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_eco.sdc $(FLOW_RESULTS)/6_final.sdc
	$(ORFS) do-6_report elapsed

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(ORFS) do-gds

$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef: $(FLOW_RESULTS)/6_final.def ;

$(FLOW_BUILD)/final.def: $(FLOW_RESULTS)/6_final.def
	cp $< $@

$(FLOW_BUILD)/final.gds: $(FLOW_RESULTS)/6_final.gds
	cp $< $@

def: $(FLOW_BUILD)/3_place.def

$(FLOW_BUILD)/3_place.def: $(FLOW_RESULTS)/3_place.odb
	cd $(FLOW_BUILD) && $(LAYPNR) -exit -no_init $(FLOW_ROOT)/flow/write_def.tcl > $(FLOW_BUILD)/write_def.log 2>&1

# REPORTS
report: $(FLOW_REPORTS)/place_summary.rpt

$(FLOW_REPORTS)/place_summary.rpt: $(FLOW_RESULTS)/3_place.odb
	cd $(FLOW_BUILD) && FLOW_HOME=$(FLOW_HOME) CISTUS_ROOT=$(FLOW_ROOT) REPORT_DIR=$(FLOW_REPORTS) PLACED_DB=$< \
		$(LAYPNR) -threads $(NUM_CORES) -exit -no_init $(FLOW_ROOT)/flow/report_place.tcl > $(FLOW_BUILD)/report_place.log 2>&1
	cat $@

# The project's reports run in the place-and-route shell on its own databases.
CHECK_SHELL = $(LAYPNR)
# The ECO layout keeps the placement of release 1.0 and has no placed
# database of its own, so its placed-design reports read its final database.
ifeq ($(CHECK_VARIANT),eco)
CHECK_DB = $(CHECK_RESULTS)/6_final.odb
FLOORPLAN_RESULTS = $(FLOW_RESULTS)
else
CHECK_DB = $(CHECK_RESULTS)/3_place.odb
FLOORPLAN_RESULTS = $(CHECK_RESULTS)
endif
FLOORPLAN_PLAN = $(if $(filter dataflow cistus48,$(CHECK_VARIANT)),dataflow,first)
FLOORPLAN_CONFIG = $(if $(filter cistus48,$(CHECK_VARIANT)),flow/cistus48.mk,flow/config.mk)
FLOORPLAN_LOGS = $(if $(filter cistus48,$(CHECK_VARIANT)),$(CHECK_HOME),$(FLOW_BUILD))
TREE_DB = $(CHECK_RESULTS)/6_final.odb

# CHECKS AND PICTURE
# The floorplan is checked before placement and again once the chains are stitched.
flow-check: $(FLOORPLAN_RESULTS)/3_place.odb
	cd $(FLOW_ROOT) && CHECK_DB=$(FLOORPLAN_RESULTS)/2_floorplan.odb FLOW_CONFIG=$(FLOORPLAN_CONFIG) FLOOR_PLAN=$(FLOORPLAN_PLAN) \
		$(LAYPNR) -exit -no_init scripts/check_floorplan.tcl > $(FLOORPLAN_LOGS)/check_floorplan.log 2>&1 \
		|| { grep -E '^(FAIL|NOTE|check_floorplan)' $(FLOORPLAN_LOGS)/check_floorplan.log; exit 1; }
	cd $(FLOW_ROOT) && CHECK_DB=$(FLOORPLAN_RESULTS)/3_place.odb FLOW_CONFIG=$(FLOORPLAN_CONFIG) FLOOR_PLAN=$(FLOORPLAN_PLAN) \
		$(LAYPNR) -exit -no_init scripts/check_floorplan.tcl > $(FLOORPLAN_LOGS)/check_placed.log 2>&1 \
		|| { grep -E '^(FAIL|NOTE|check_floorplan)' $(FLOORPLAN_LOGS)/check_placed.log; exit 1; }
	grep -h '^check_floorplan' $(FLOORPLAN_LOGS)/check_floorplan.log $(FLOORPLAN_LOGS)/check_placed.log

picture: $(FLOW_BUILD)/3_place.png $(FLOW_BUILD)/final.png

$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.def $(FLOW_ROOT)/flow/picture.tcl
	rm -f $(FLOW_BUILD)/$*_full.png
	cd $(FLOW_BUILD) && FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$*.def PICTURE_PNG=$*_full.png \
		$(OPENROAD) -exit -no_init $(FLOW_ROOT)/flow/picture.tcl > $(FLOW_BUILD)/picture_$*.log 2>&1
	convert $(FLOW_BUILD)/$*_full.png -resize 1000x -colors 32 $@

# EQUIVALENCE
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder and reads from folders below it.
# Only exit 0 passes; 2 (no answer) can hide a real fault.
EQUIVALENCE_DIR := $(CHECK_HOME)/equivalence
EQUIVALENCE_BUDGET ?= 1800
PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
STDCELL_LIBS := $(foreach vt,LVT SLVT,asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123 asap7sc7p5t_AO_$(vt)_SS_nldm_211120 \
	asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122 asap7sc7p5t_OA_$(vt)_SS_nldm_211120 asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120)
MACRO_LIBS := fakeram7_128x64 fakeram_256x64 fakeram7_2048x39 fakeregfile_64x64
EQUIVALENCE_LIBS := $(addprefix equivalence/lib/,$(addsuffix .lib,$(STDCELL_LIBS) $(MACRO_LIBS)))
comma := ,
space := $() $()

$(EQUIVALENCE_DIR)/net.v: $(CHECK_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/write_netlist.tcl
	@mkdir -p $(@D)
	PLACED_DB=$< NETLIST=$@ $(LAYPNR) -exit -no_init $(FLOW_ROOT)/flow/write_netlist.tcl > $(EQUIVALENCE_DIR)/write_netlist.log 2>&1

# The reference keeps the clock gate and the memories as library cells.
$(EQUIVALENCE_DIR)/ref.v: $(CHECK_HOME)/synth/$(CHECK_TOP).v
	@mkdir -p $(@D)
	cd $(FLOW_ROOT) && $(GATESYN) ref --top $(CHECK_TOP) --lib $(PLATFORM_LIBS)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
		$(foreach macro,$(MACRO_LIBS),--lib $(PLATFORM_LIBS)/$(macro).lib) --remove-port scan_out \
		--findings $(EQUIVALENCE_DIR)/findings.txt -o $@ $(CHECK_SOURCES) > $(EQUIVALENCE_DIR)/ref.log 2>&1 \
		|| { tail -5 $(EQUIVALENCE_DIR)/ref.log; exit 1; }

$(EQUIVALENCE_DIR)/lib/%.lib:
	@mkdir -p $(@D)
	if [ -f $(PLATFORM_LIBS)/$*.lib ]; then cp $(PLATFORM_LIBS)/$*.lib $@; else gunzip -c $(PLATFORM_LIBS)/$*.lib.gz > $@; fi

$(EQUIVALENCE_DIR)/job.yaml: $(EQUIVALENCE_DIR)/ref.v
	{ echo "input_paths:"; \
	  echo "  - ['equivalence/ref.v', 'equivalence/ref.v.boxes']"; \
	  echo "  - ['equivalence/net.v', 'equivalence/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(CHECK_TOP)'"; \
	  echo "verilog_design2_top: '$(CHECK_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {core_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['synth/stages']"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "report_json: 'equivalence/report.json'"; \
	  echo "log_file: 'equivalence/eqcheck.log'"; } > $@

equivalence: $(EQUIVALENCE_DIR)/net.v $(EQUIVALENCE_DIR)/ref.v $(EQUIVALENCE_DIR)/job.yaml \
		$(addprefix $(CHECK_HOME)/,$(EQUIVALENCE_LIBS))
	cd $(realpath $(CHECK_HOME)) && $(EQCHECK) --config equivalence/job.yaml > equivalence/result.txt 2>&1; \
		status=$$?; tail -5 equivalence/result.txt; echo "equivalence exit $$status"; [ $$status -eq 0 ]
