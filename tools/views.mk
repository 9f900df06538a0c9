VIEWS_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
STA ?= sta

# Under make -j2 the two corner sessions run side by side, at four threads in all.
VIEWS_THREADS ?= 2

# The final database, DEF and GDS of the flow. VIEWS_SOURCE can name a copy of
# the three taken between runs, so that a run of the flow never changes a
# session's inputs halfway.
VIEWS_SOURCE ?= $(VIEWS_ROOT)/build/flow/results/asap7/cistus/base
VIEWS_DB ?= $(VIEWS_SOURCE)/6_final.odb
VIEWS_DEF ?= $(VIEWS_SOURCE)/6_final.def
VIEWS_GDS ?= $(VIEWS_SOURCE)/6_final.gds
VIEWS_BUILD ?= $(VIEWS_ROOT)/build/views
VIEWS_STAMPS := $(VIEWS_BUILD)/stamps

# Every view names this cell, and its files are named after it.
VIEWS_CELL ?= cistus

VIEWS_SLOW := $(addprefix $(VIEWS_BUILD)/,$(VIEWS_CELL).lef $(VIEWS_CELL).v $(VIEWS_CELL)_ss.lib $(VIEWS_CELL)_ss.spef)
VIEWS_FAST := $(addprefix $(VIEWS_BUILD)/,$(VIEWS_CELL)_ff.lib $(VIEWS_CELL)_ff.spef)
VIEWS_COPIES := $(addprefix $(VIEWS_BUILD)/,$(VIEWS_CELL).gds $(VIEWS_CELL)_func.sdc $(VIEWS_CELL)_shift.sdc)
VIEWS_ALL := $(VIEWS_COPIES) $(VIEWS_SLOW) $(VIEWS_FAST)
VIEWS_INPUTS = $(VIEWS_DB) $(VIEWS_ROOT)/flow/write_views.tcl $(VIEWS_ROOT)/constraints/func.sdc \
	$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(FLOW_HOME)/platforms/asap7/setRC.tcl

.PHONY: views views-negative views-name-negative $(notdir $(VIEWS_ALL)) FORCE

views: $(VIEWS_BUILD)/views.rpt
	@cat $<
	@! grep -q ' FAIL ' $<

$(notdir $(VIEWS_ALL)): %: $(VIEWS_BUILD)/%

# STAMPS
# As in the flow's include: a stamp holds the hashes of a view's inputs and is
# rewritten only when they change.
define views_stamp
	@mkdir -p $(@D)
	@tmp=$@.new.$$$$; { sha256sum $(1) && echo '$(2)'; } > $$tmp || { rm -f $$tmp; exit 1; }; \
		if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi
endef

$(VIEWS_STAMPS)/ss $(VIEWS_STAMPS)/ff: FORCE
	$(call views_stamp,$(VIEWS_INPUTS),$(@F))

$(VIEWS_STAMPS)/gds: FORCE
	$(call views_stamp,$(VIEWS_GDS))

$(VIEWS_STAMPS)/func_sdc $(VIEWS_STAMPS)/shift_sdc: FORCE
	$(call views_stamp,$(VIEWS_ROOT)/constraints/$(subst _sdc,,$(@F)).sdc)

# ONE CORNER A SESSION
# With both corners loaded, the fast model takes the slow clock-to-output. Each
# session writes into a folder of its own, whose files are moved into place
# only when it ends cleanly.
define write_views
	rm -rf $(VIEWS_BUILD)/$(2).run
	mkdir -p $(VIEWS_BUILD)/$(2).run
	cd $(VIEWS_ROOT) && CISTUS_ROOT=$(VIEWS_ROOT) FLOW_HOME=$(FLOW_HOME) VIEWS_DB=$(abspath $(VIEWS_DB)) \
		VIEWS_CORNER=$(1) VIEWS_DIR=$(VIEWS_BUILD)/$(2).run VIEWS_CELL=$(VIEWS_CELL) \
		$(LAYPNR) -threads $(VIEWS_THREADS) -exit -no_init flow/write_views.tcl > $(VIEWS_BUILD)/write_views_$(2).log 2>&1 \
		|| { grep -v '^\[WARNING' $(VIEWS_BUILD)/write_views_$(2).log | tail -5; exit 1; }
	grep -E '^(write_views|worst slack)' $(VIEWS_BUILD)/write_views_$(2).log
	mv $(VIEWS_BUILD)/$(2).run/* $(VIEWS_BUILD)/
	rmdir $(VIEWS_BUILD)/$(2).run
endef

$(VIEWS_SLOW) &: $(VIEWS_STAMPS)/ss
	$(call write_views,SS,ss)

$(VIEWS_FAST) &: $(VIEWS_STAMPS)/ff
	$(call write_views,FF,ff)

# COPIES
$(VIEWS_BUILD)/$(VIEWS_CELL).gds: $(VIEWS_STAMPS)/gds
	cp $(VIEWS_GDS) $@

$(VIEWS_BUILD)/$(VIEWS_CELL)_func.sdc: $(VIEWS_STAMPS)/func_sdc
	cp $(VIEWS_ROOT)/constraints/func.sdc $@

$(VIEWS_BUILD)/$(VIEWS_CELL)_shift.sdc: $(VIEWS_STAMPS)/shift_sdc
	cp $(VIEWS_ROOT)/constraints/shift.sdc $@

# CHECKS
# One line a view in views.rpt. The abstract is read back in OpenROAD and the
# rest in OpenSTA. A check that cannot run leaves no line, which is a failure.
# The parasitics run of each corner also times the routed netlist's ports, and
# the lines ports_ss and ports_ff hold each model's port timing against it and
# against the port budgets.
VIEWS_CHECK = cd $(VIEWS_ROOT) && CISTUS_ROOT=$(VIEWS_ROOT) FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_BUILD) VIEWS_CELL=$(VIEWS_CELL) \
	VIEWS_DEF=$(abspath $(VIEWS_DEF)) VIEWS_GDS=$(abspath $(VIEWS_GDS))

$(VIEWS_BUILD)/views.rpt: $(VIEWS_ALL) $(VIEWS_ROOT)/scripts/check_views.tcl
	-$(VIEWS_CHECK) VIEWS_PART=copies $(STA) -exit -no_init scripts/check_views.tcl > $(VIEWS_BUILD)/check_copies.log 2>&1
	-$(VIEWS_CHECK) VIEWS_PART=lef $(OPENROAD) -exit -no_init scripts/check_views.tcl > $(VIEWS_BUILD)/check_lef.log 2>&1
	-$(VIEWS_CHECK) VIEWS_PART=liberty $(STA) -exit -no_init scripts/check_views.tcl > $(VIEWS_BUILD)/check_liberty.log 2>&1
	-$(VIEWS_CHECK) VIEWS_PART=parasitics VIEWS_CORNER=SS $(STA) -exit -no_init scripts/check_views.tcl > $(VIEWS_BUILD)/check_ss.log 2>&1
	-$(VIEWS_CHECK) VIEWS_PART=parasitics VIEWS_CORNER=FF $(STA) -exit -no_init scripts/check_views.tcl > $(VIEWS_BUILD)/check_ff.log 2>&1
	-$(VIEWS_CHECK) VIEWS_PART=ports VIEWS_CORNER=SS $(STA) -exit -no_init scripts/check_views.tcl > $(VIEWS_BUILD)/check_ports_ss.log 2>&1
	-$(VIEWS_CHECK) VIEWS_PART=ports VIEWS_CORNER=FF $(STA) -exit -no_init scripts/check_views.tcl > $(VIEWS_BUILD)/check_ports_ff.log 2>&1
	@for view in $(notdir $(VIEWS_ALL)) ports_ss ports_ff; do \
		line=$$(grep -h "^VIEW $$view " $(VIEWS_BUILD)/check_*.log | tail -1); \
		echo "$${line:-VIEW $$view FAIL no result, see check_*.log}" | sed 's/^VIEW //'; \
	done > $@

# NEGATIVE RUNS
# Each check must fail on a bad copy of its view: an abstract one site (54 nm)
# wider than the die, the slow model standing in for the fast one, a SPEF that
# lacks every second net, and a slow model whose clock-to-output delays and
# setup constraints are all 200 ps longer.
VIEWS_NEGATIVE := $(VIEWS_BUILD)/negative

views-negative: $(VIEWS_BUILD)/views.rpt
	rm -rf $(VIEWS_NEGATIVE)
	mkdir -p $(VIEWS_NEGATIVE)/ports/check
	ln -s $(VIEWS_BUILD)/$(VIEWS_CELL).v $(VIEWS_NEGATIVE)/$(VIEWS_CELL).v
	ln -s $(VIEWS_BUILD)/$(VIEWS_CELL)_ss.lib $(VIEWS_NEGATIVE)/$(VIEWS_CELL)_ss.lib
	awk '!done && $$1 == "SIZE" { $$2 = sprintf("%.3f", $$2 + 0.054); done = 1 } { print }' \
		$(VIEWS_BUILD)/$(VIEWS_CELL).lef > $(VIEWS_NEGATIVE)/$(VIEWS_CELL).lef
	sed 's/^library ($(VIEWS_CELL)_ss)/library ($(VIEWS_CELL)_ff)/' $(VIEWS_BUILD)/$(VIEWS_CELL)_ss.lib > $(VIEWS_NEGATIVE)/$(VIEWS_CELL)_ff.lib
	awk '/^\*D_NET/ { count++; skip = count % 2 == 0 } !skip { print } /^\*END/ { skip = 0 }' \
		$(VIEWS_BUILD)/$(VIEWS_CELL)_ss.spef > $(VIEWS_NEGATIVE)/$(VIEWS_CELL)_ss.spef
	-$(VIEWS_CHECK) VIEWS_DIR=$(VIEWS_NEGATIVE) VIEWS_PART=lef \
		$(OPENROAD) -exit -no_init scripts/check_views.tcl > $(VIEWS_NEGATIVE)/check_lef.log 2>&1
	-$(VIEWS_CHECK) VIEWS_DIR=$(VIEWS_NEGATIVE) VIEWS_PART=liberty \
		$(STA) -exit -no_init scripts/check_views.tcl > $(VIEWS_NEGATIVE)/check_liberty.log 2>&1
	-$(VIEWS_CHECK) VIEWS_DIR=$(VIEWS_NEGATIVE) VIEWS_PART=parasitics VIEWS_CORNER=SS \
		$(STA) -exit -no_init scripts/check_views.tcl > $(VIEWS_NEGATIVE)/check_ss.log 2>&1
	ln -s $(VIEWS_BUILD)/$(VIEWS_CELL).v $(VIEWS_NEGATIVE)/ports/$(VIEWS_CELL).v
	cp $(VIEWS_BUILD)/check/ports_ss.txt $(VIEWS_NEGATIVE)/ports/check/
	python3 $(VIEWS_ROOT)/scripts/break_model.py $(VIEWS_BUILD)/$(VIEWS_CELL)_ss.lib $(VIEWS_NEGATIVE)/ports/$(VIEWS_CELL)_ss.lib 200
	-$(VIEWS_CHECK) VIEWS_DIR=$(VIEWS_NEGATIVE)/ports VIEWS_PART=ports VIEWS_CORNER=SS \
		$(STA) -exit -no_init scripts/check_views.tcl > $(VIEWS_NEGATIVE)/check_ports_ss.log 2>&1
	@for view in $(VIEWS_CELL).lef $(VIEWS_CELL)_ff.lib $(VIEWS_CELL)_ss.spef ports_ss; do \
		line=$$(grep -h "^VIEW $$view " $(VIEWS_NEGATIVE)/check_*.log | tail -1); \
		case "$$line" in \
			*" FAIL "*) echo "caught  $${line#VIEW }";; \
			*) echo "MISSED  $$view $${line:-no result}";; \
		esac; \
	done > $(VIEWS_NEGATIVE)/negative.rpt
	@cat $(VIEWS_NEGATIVE)/negative.rpt
	@! grep -q '^MISSED' $(VIEWS_NEGATIVE)/negative.rpt

# A VIEW NAMING ANOTHER CELL
# The fast model with its cell renamed to another block's must fail the model
# check.
VIEWS_OTHER_CELL = $(if $(filter cistus,$(VIEWS_CELL)),cistus48,cistus)
VIEWS_NAMES := $(VIEWS_NEGATIVE)/names

views-name-negative: $(VIEWS_BUILD)/views.rpt
	rm -rf $(VIEWS_NAMES)
	mkdir -p $(VIEWS_NAMES)
	ln -s $(VIEWS_BUILD)/$(VIEWS_CELL).v $(VIEWS_NAMES)/$(VIEWS_CELL).v
	ln -s $(VIEWS_BUILD)/$(VIEWS_CELL)_ss.lib $(VIEWS_NAMES)/$(VIEWS_CELL)_ss.lib
	sed 's/^\( *cell (\)"$(VIEWS_CELL)")/\1"$(VIEWS_OTHER_CELL)")/' $(VIEWS_BUILD)/$(VIEWS_CELL)_ff.lib > $(VIEWS_NAMES)/$(VIEWS_CELL)_ff.lib
	grep -q '^ *cell ("$(VIEWS_OTHER_CELL)")' $(VIEWS_NAMES)/$(VIEWS_CELL)_ff.lib
	-$(VIEWS_CHECK) VIEWS_DIR=$(VIEWS_NAMES) VIEWS_PART=liberty \
		$(STA) -exit -no_init scripts/check_views.tcl > $(VIEWS_NAMES)/check_liberty.log 2>&1
	@line=$$(grep -h "^VIEW $(VIEWS_CELL)_ff.lib " $(VIEWS_NAMES)/check_liberty.log | tail -1); \
	case "$$line" in \
		*" FAIL "*$(VIEWS_OTHER_CELL)*) echo "caught  $${line#VIEW }";; \
		*) echo "MISSED  $(VIEWS_CELL)_ff.lib $${line:-no result}"; exit 1;; \
	esac
