# Cistus-QEC block build. Tool invocations live in the includes under tools/.

SIGNOFF_CONFIG := signoff/cistus.toml
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants

.PHONY: all ci ci-signoff early check-floorplan checks stage-balance clone-fanout slvt-share signoff clean

all: place

include tests/cases.mk
include tools/flow.mk

# CHECKS
ci:
	bash .ci/run

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci

early: $(FLOW_BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $< --out build/signoff/early

check-floorplan: flow-check

# PLACED DESIGN REPORTS
# The open shell cannot read the flow's database, so these read its DEF. A shell
# that reads the database can be given with CHECK_SHELL and CHECK_DB.
CHECK_SHELL ?= $(OPENROAD)
CHECK_DB ?= $(FLOW_BUILD)/3_place.def
CHECK_REPORTS ?= build/checks

checks: stage-balance clone-fanout slvt-share

stage-balance clone-fanout slvt-share: $(CHECK_DB)
	@mkdir -p $(CHECK_REPORTS)
	CHECK_DB=$(CHECK_DB) $(CHECK_SHELL) -threads 4 -exit -no_init scripts/report_$(subst -,_,$@).tcl > $(CHECK_REPORTS)/$@.log 2>&1; \
		status=$$?; sed -n '/^$(subst -,_,$@):/,$$p' $(CHECK_REPORTS)/$@.log; \
		grep -q '^PASS' $(CHECK_REPORTS)/$@.log && [ $$status -eq 0 ]

# SIGN-OFF
signoff:
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf build/flow build/signoff
