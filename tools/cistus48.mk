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
