# Cistus-QEC block build. Tool invocations live in the includes under tools/.

SIGNOFF_CONFIG := signoff/cistus.toml
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants

.PHONY: all ci ci-signoff early check-floorplan signoff clean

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

# SIGN-OFF
signoff:
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf build/flow build/signoff
