# RELEASE 1.1: FUNCTIONAL ECO ON THE LAYOUT OF RELEASE 1.0
# The RTL change is a patch in eco/, applied to a copy of rtl/. The layout
# starts from the final database of the release 1.0 flow, which this include
# never rebuilds by other means than that flow's own targets.
ECO_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_RTL := $(ECO_BUILD)/rtl
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_PATCHES := $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/cistus/eco
ECO_REPORTS := $(FLOW_BUILD)/reports/asap7/cistus/eco
ECO_LOGS := $(FLOW_BUILD)/logs/asap7/cistus/eco
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco
ROOT_DESIGN_JSON := $(ECO_ROOT)/design.json
FUNCTIONAL_SCRIPTS = $(ECO_ROOT)/flow/functional_eco.tcl $(ECO_ROOT)/flow/eco_procs.tcl $(ECO_ROOT)/tools/trunk_layers.tcl

# The final DEFs of route-8 (1.0) and eco-2 (1.1), rebuilt from the release sources
RELEASE_1_0_DEF_SHA256 := 8007f035a021a1cb33a725a2aa86bc4f1fc7801c44ba1a309e37053b2fd869cc
RELEASE_1_1_DEF_SHA256 := bb7c518d1bef16b9afe278edea19fab56a237f0c5f01e562ea479ecf0a888464

.PHONY: eco-rtl eco-design eco-synth eco-functional eco-layout eco-final eco-picture release-1.0 release-1.1

# RELEASE 1.0
# The final DEF must equal that of route-8 byte for byte.
release-1.0: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds
	@sum=$$(sha256sum $(FLOW_BUILD)/final.def | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_1_0_DEF_SHA256)" ]; then echo "release 1.0: final DEF $$sum, equal to route-8"; \
	else echo "FAIL release 1.0: final DEF $$sum, route-8 has $(RELEASE_1_0_DEF_SHA256)"; exit 1; fi

# The final DEF must equal that of eco-2 byte for byte.
release-1.1: release-1.0 $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds $(ECO_BUILD)/design.json $(ECO_SYNTH)/cistus.v
	@sum=$$(sha256sum $(ECO_BUILD)/final.def | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_1_1_DEF_SHA256)" ]; then echo "release 1.1: final DEF $$sum, equal to eco-2"; \
	else echo "FAIL release 1.1: final DEF $$sum, eco-2 has $(RELEASE_1_1_DEF_SHA256)"; exit 1; fi

# PATCHED RTL
$(ECO_STAMPS)/rtl: FORCE
	$(call stamp,$(SYNTH_SOURCES) $(ECO_PATCHES))

eco-rtl: $(ECO_RTL)/patched

$(ECO_RTL)/patched: $(ECO_STAMPS)/rtl
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)/rtl
	cp $(SYNTH_SOURCES) $(ECO_RTL)/rtl/
	cd $(ECO_RTL) && for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	mv $(ECO_RTL)/rtl/*.sv $(ECO_RTL)/ && rmdir $(ECO_RTL)/rtl
	touch $@

ECO_SOURCES = $(addprefix $(ECO_RTL)/,$(notdir $(SYNTH_SOURCES)))

# SYNTHESIS OF THE FIXED RTL
# The netlist is the reference of the ECO's equivalence and is never placed.
$(ECO_STAMPS)/synth: $(ECO_RTL)/patched FORCE
	$(call stamp,$(ECO_SOURCES) $(FLOW_ROOT)/tools/synth.tcl $(FLOW_ROOT)/constraints/func.sdc,$(DONT_USE))

eco-synth: $(ECO_SYNTH)/cistus.v

$(ECO_SYNTH)/cistus.v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_SYNTH)
	cd $(FLOW_ROOT) && FLOW_HOME=$(FLOW_HOME) SYNTH_DIR=$(ECO_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
		SYNTH_SDC=constraints/func.sdc SYNTH_SOURCES='$(ECO_SOURCES)' \
		$(GATESYN) tools/synth.tcl > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(ECO_SYNTH)/synth.log

# FUNCTIONAL ECO
# The gates of the fix are added to the final database of release 1.0 by name,
# placed in free sites with every start cell locked, and only their nets are
# routed again.
# The start is checked against route-8 first, so that the ECO never runs on
# another layout than release 1.0.
$(ECO_STAMPS)/functional: $(FLOW_RESULTS)/6_final.odb release-1.0 FORCE
	$(call stamp,$(FLOW_RESULTS)/6_final.odb $(FUNCTIONAL_SCRIPTS))

eco-functional: $(ECO_RESULTS)/5_functional.odb

$(ECO_RESULTS)/5_functional.odb: $(ECO_STAMPS)/functional
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(ORFS_ECO) run RUN_SCRIPT=$(ECO_ROOT)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=5_functional \
		FUNCTIONAL_SOURCE=$(FLOW_RESULTS)/6_final.odb FUNCTIONAL_TARGET=$(ECO_RESULTS)/5_functional \
		FUNCTIONAL_REPORTS=$(ECO_REPORTS) > /dev/null \
		|| { grep -E '^(functional_eco|\[ERROR)' $(ECO_LOGS)/5_functional.log; tail -5 $(ECO_LOGS)/5_functional.log; exit 1; }
	grep -v -E '^(cell|net) ' $(ECO_REPORTS)/functional_eco.rpt

$(ECO_RESULTS)/5_functional_drc.rpt: $(ECO_RESULTS)/5_functional.odb ;

# TIMING REPAIR
# The post-route ECO stage of the flow, on the functional ECO's database
$(ECO_STAMPS)/eco: $(ECO_RESULTS)/5_functional.odb FORCE
	$(call stamp,$(ECO_RESULTS)/5_functional.odb $(ECO_SCRIPTS) $(FLOW_SDC))

eco-layout: $(ECO_RESULTS)/5_eco.odb

$(ECO_RESULTS)/5_eco.odb: $(ECO_STAMPS)/eco
	$(call eco_run,$(ECO_RESULTS)/5_functional.odb,$(ECO_RESULTS)/5_functional_drc.rpt,$(ECO_RESULTS)/5_eco,$(ECO_REPORTS),eco)
	cp $(FLOW_RESULTS)/5_eco.sdc $(ECO_RESULTS)/5_eco.sdc

$(ECO_RESULTS)/5_eco.sdc $(ECO_RESULTS)/5_eco.spef $(ECO_REPORTS)/5_eco_drc.rpt $(ECO_REPORTS)/5_eco.rpt: $(ECO_RESULTS)/5_eco.odb ;

# FINAL DATABASE, DEF AND GDS OF RELEASE 1.1
eco-final: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_eco.odb
	cp $(ECO_RESULTS)/5_eco.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/5_eco.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/5_eco.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report elapsed

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ORFS_ECO) do-gds

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.def ;

$(ECO_BUILD)/final.def: $(ECO_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/final.gds: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# DESIGN DESCRIPTION OF RELEASE 1.1
# design.json with the patched copy of the RTL in place of rtl/
eco-design: $(ECO_BUILD)/design.json

$(ECO_BUILD)/design.json: $(ROOT_DESIGN_JSON) $(ECO_RTL)/patched
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		d["files"] = [f.replace("rtl/", sys.argv[2] + "/", 1) for f in d["files"]]; \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' $< build/eco/rtl $@

# PICTURE
# The 1.1 layout with the wiring of the nets that the two ECO stages routed again
eco-picture: $(ECO_BUILD)/final.png

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.def $(ECO_ROOT)/flow/picture.tcl
	{ sed -n 's/^net rerouted \([^ ]*\) .*/\1/p' $(ECO_REPORTS)/functional_eco.rpt; \
	  sed -n 's/^net rerouted \([^ ]*\).*/\1/p' $(ECO_REPORTS)/5_eco_changes.rpt; } > $(ECO_BUILD)/picture_nets.txt
	test -s $(ECO_BUILD)/picture_nets.txt
	rm -f $(ECO_BUILD)/final_full.png
	cd $(ECO_BUILD) && FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen PICTURE_DEF=final.def PICTURE_PNG=final_full.png \
		PICTURE_NETS=$(ECO_BUILD)/picture_nets.txt $(OPENROAD) -exit -no_init $(ECO_ROOT)/flow/picture.tcl > $(ECO_BUILD)/picture.log 2>&1
	convert $(ECO_BUILD)/final_full.png -resize 1000x -colors 32 $@
