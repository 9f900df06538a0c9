# Cistus-QEC block build. Tool invocations live in the includes under tools/.

SIGNOFF_CONFIG := signoff/cistus.toml
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all ci ci-signoff early check-floorplan checks stage-balance clone-fanout slvt-share clock-tree signoff clean

all: place

include tests/cases.mk
include tools/flow.mk
include tools/sim.mk

# CHECKS
ci:
	bash .ci/run

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci

early: $(FLOW_BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $< --out build/signoff/early

check-floorplan: flow-check

# PLACED DESIGN REPORTS
# The reports run in the place-and-route shell on its database, as the include
# under tools/ sets. The open shell runs them on the DEF instead.
CHECK_SHELL ?= $(OPENROAD)
CHECK_DB ?= $(FLOW_BUILD)/3_place.def
CHECK_REPORTS ?= build/checks

checks: stage-balance clone-fanout slvt-share

stage-balance clone-fanout slvt-share: $(CHECK_DB)
	@mkdir -p $(CHECK_REPORTS)
	CHECK_DB=$(CHECK_DB) $(CHECK_SHELL) -threads 4 -exit -no_init scripts/report_$(subst -,_,$@).tcl > $(CHECK_REPORTS)/$@.log 2>&1; \
		status=$$?; sed -n '/^$(subst -,_,$@):/,$$p' $(CHECK_REPORTS)/$@.log; \
		grep -q '^PASS' $(CHECK_REPORTS)/$@.log && [ $$status -eq 0 ]

# CLOCK TREE
# Insertion delay and skew over every register and memory clock pin, on the
# final DEF with its extracted parasitics.
TREE_DB ?= $(FLOW_BUILD)/final.def
TREE_SPEF ?= $(FLOW_RESULTS)/6_final.spef

clock-tree: $(TREE_DB)
	@mkdir -p $(CHECK_REPORTS)
	CHECK_DB=$(TREE_DB) CHECK_SPEF=$(TREE_SPEF) $(CHECK_SHELL) -threads 4 -exit -no_init scripts/report_clock_tree.tcl \
		> $(CHECK_REPORTS)/clock-tree.log 2>&1; \
		status=$$?; sed -n '/^clock_tree:/,$$p' $(CHECK_REPORTS)/clock-tree.log; \
		grep -q '^PASS' $(CHECK_REPORTS)/clock-tree.log && [ $$status -eq 0 ]

# SIGN-OFF
signoff:
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf build/flow build/signoff
