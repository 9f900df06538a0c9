# Cistus-QEC block build. Tool invocations live in the includes under tools/.

ROOT := $(abspath .)
BUILD := build
SIGNOFF_CONFIG := signoff/cistus.toml

.PHONY: all ci signoff early check-floorplan clean

all: place

-include tests/cases.mk
-include tools/*.mk

# SIGN-OFF
signoff:
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf $(BUILD)/cistus

# CHECKS
SIGNOFF_CI_CHECKS ?= lock,design,bench

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci

early: $(BUILD)/cistus/place/placed.def
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $< --out $(BUILD)/signoff/early

check-floorplan: $(BUILD)/cistus/place/placed.def
	openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl
