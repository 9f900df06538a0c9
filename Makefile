# Cistus-QEC block build. Tool invocations live in the includes under tools/.

# RELEASE UNDER CHECK
# Sign-off and our own checks judge RELEASE: 1.2, the RTL of 1.1 placed and
# routed again along the data flow (the default), 1.1, the functional ECO on
# the layout of 1.0, or 1.0 itself.
RELEASE ?= 1.2

# LEVEL UNDER CHECK
# LEVEL=cistus48 points the layout checks, the equivalence check and the views
# at the derivative's layout, release 1.3 (make release-1.3), and sets RELEASE
# aside; the default, cistus, judges the release named by RELEASE.
LEVEL ?= cistus
ifeq ($(LEVEL),cistus48)
SIGNOFF_CONFIG := signoff/cistus48.toml
CHECK_VARIANT := cistus48
CHECK_REPORTS ?= build/checks-cistus48
SCAN_DB ?= $(CURDIR)/build/cistus48/flow/results/asap7/cistus48/base/6_final.odb
VIEWS_SOURCE ?= $(CURDIR)/build/cistus48/flow/results/asap7/cistus48/base
VIEWS_BUILD ?= $(CURDIR)/build/views-cistus48
VIEWS_CELL := cistus48
RELEASE_BUILD := release-1.3
RELEASE_DESIGN := d48-design
EARLY_OUT := build/signoff/early-cistus48
SIGNOFF_OUT ?= build/signoff/full-cistus48
CI_SIGNOFF_OUT := build/signoff/ci-cistus48
CI_SIGNOFF_JOBS := 4
EARLY_JOBS := 4
# The derivative's own open items stand in signoff/pending under keys that
# begin with cistus48_.
PENDING_PREFIX := cistus48_
NEGATIVE_PLACED_DB = $(CHECK_RESULTS)/3_place.odb
NEGATIVE_CONFIG := flow/cistus48.mk
NEGATIVE_REGIONS_DB = $(D48_SCATTERED_RESULTS)/3_place.odb
NEGATIVE_BUILD := d48-scattered
else ifneq ($(LEVEL),cistus)
$(error LEVEL is cistus or cistus48, not $(LEVEL))
else ifeq ($(RELEASE),1.2)
SIGNOFF_CONFIG := signoff/cistus_dataflow.toml
CHECK_VARIANT := dataflow
CHECK_REPORTS ?= build/checks-1.2
SIM_BUILD ?= $(CURDIR)/build/simchecks-1.2
SIM_RTL_DIR ?= $(CURDIR)/build/eco/rtl
SCAN_DB ?= $(CURDIR)/build/flow/results/asap7/cistus/dataflow/6_final.odb
VIEWS_SOURCE ?= $(CURDIR)/build/flow/results/asap7/cistus/dataflow
VIEWS_BUILD ?= $(CURDIR)/build/views-1.2
RELEASE_BUILD := release-1.2
RELEASE_DESIGN := eco-design
else ifeq ($(RELEASE),1.1)
SIGNOFF_CONFIG := signoff/cistus_eco.toml
CHECK_VARIANT := eco
CHECK_REPORTS ?= build/checks-1.1
SIM_BUILD ?= $(CURDIR)/build/simchecks-1.1
SIM_RTL_DIR ?= $(CURDIR)/build/eco/rtl
SCAN_DB ?= $(CURDIR)/build/flow/results/asap7/cistus/eco/6_final.odb
VIEWS_SOURCE ?= $(CURDIR)/build/flow/results/asap7/cistus/eco
VIEWS_BUILD ?= $(CURDIR)/build/views-1.1
RELEASE_BUILD := release-1.1
RELEASE_DESIGN := eco-design
else ifeq ($(RELEASE),1.0)
SIGNOFF_CONFIG := signoff/cistus.toml
CHECK_VARIANT := base
RELEASE_BUILD := release-1.0
RELEASE_DESIGN :=
else
$(error RELEASE is 1.0, 1.1 or 1.2, not $(RELEASE))
endif
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
PENDING ?= signoff/pending
PENDING_PREFIX ?=
NEGATIVE_PLACED_DB ?= $(FLOW_RESULTS)/3_place.odb
NEGATIVE_CONFIG ?= flow/config.mk
NEGATIVE_REGIONS_DB ?= $(FLOW_RESULTS)/6_final.odb
NEGATIVE_BUILD ?=

.PHONY: all ci ci-signoff ci-frozen worst-paths early check-floorplan checks stage-balance clone-fanout slvt-share clock-tree route-gate regions hold-cells correction-port rows own-checks own-negative signoff clean

all: release-1.2 release-1.3

include tests/cases.mk
include tools/flow.mk
include tools/sim.mk
include tools/views.mk
include tools/eco.mk
include tools/dataflow.mk
include tools/cistus48.mk

# CHECKS
ci:
	bash .ci/run

CI_SIGNOFF_OUT ?= build/signoff/ci
CI_SIGNOFF_JOBS ?= 8

ci-signoff: $(RELEASE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(CI_SIGNOFF_JOBS) --only $(SIGNOFF_CI_CHECKS) --out $(CI_SIGNOFF_OUT)

# The release's layout against the frozen one it starts from, and its netlist
# against the synthesis of the patched RTL. Releases 1.0 and 1.1 rebuild byte
# for byte, so CI runs this for 1.2 alone.
ci-frozen: $(RELEASE_BUILD)
	signoff run $(SIGNOFF_CONFIG) -j 4 --only frozen,equiv --out build/signoff/ci-frozen

EARLY_DEF = $(if $(filter cistus48,$(LEVEL)),$(D48_BUILD)/3_place.def,$(if $(filter 1.2,$(RELEASE)),$(DATAFLOW_BUILD)/3_place.def,$(FLOW_BUILD)/3_place.def))
EARLY_OUT ?= build/signoff/early
EARLY_JOBS ?= 8

early: $(EARLY_DEF) $(RELEASE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(EARLY_JOBS) --early $< --out $(EARLY_OUT)

check-floorplan: flow-check

# PLACED DESIGN REPORTS
# The reports run in the place-and-route shell on its database, as the include
# under tools/ sets. The open shell runs them on the DEF instead.
CHECK_SHELL ?= $(OPENROAD)
CHECK_DB ?= $(FLOW_BUILD)/3_place.def
CHECK_REPORTS ?= build/checks

checks: stage-balance clone-fanout slvt-share

# The SLVT share is counted on the routed design, whose clock tree and repair
# buffers the placed design does not yet have.
slvt-share: CHECK_DB = $(CHECK_RESULTS)/6_final.odb

stage-balance clone-fanout slvt-share: $(CHECK_DB)
	@mkdir -p $(CHECK_REPORTS)
	CHECK_DB=$(CHECK_DB) $(CHECK_SHELL) -threads 4 -exit -no_init scripts/report_$(subst -,_,$@).tcl > $(CHECK_REPORTS)/$@.log 2>&1; \
		status=$$?; sed -n '/^$(subst -,_,$@)\(_registers\)\?:/,$$p' $(CHECK_REPORTS)/$@.log; \
		grep -q '^PASS' $(CHECK_REPORTS)/$@.log && [ $$status -eq 0 ]

# CLOCK TREE
# Insertion delay and skew over every register and memory clock pin, on the
# final DEF with its extracted parasitics.
TREE_DB ?= $(FLOW_BUILD)/final.def
TREE_SPEF ?= $(CHECK_RESULTS)/6_final.spef

clock-tree: $(TREE_DB)
	@mkdir -p $(CHECK_REPORTS)
	CHECK_DB=$(TREE_DB) CHECK_SPEF=$(TREE_SPEF) $(CHECK_SHELL) -threads 4 -exit -no_init scripts/report_clock_tree.tcl \
		> $(CHECK_REPORTS)/clock-tree.log 2>&1; \
		status=$$?; sed -n '/^clock_tree:/,$$p' $(CHECK_REPORTS)/clock-tree.log; \
		grep -q '^PASS' $(CHECK_REPORTS)/clock-tree.log && [ $$status -eq 0 ]

# ROUTED DESIGN GATE
# Router violations after the ECO, setup at SS and hold at FF on the final
# layout's extraction; a miss fails unless signoff/pending lists it.
route-gate: $(CHECK_RESULTS)/6_final.spef $(CHECK_RESULT_REPORTS)/5_eco_drc.rpt
	@mkdir -p $(CHECK_REPORTS)
	for corner in SS FF; do \
		CHECK_CORNER=$$corner CHECK_DB=$(TREE_DB) CHECK_SPEF=$(CHECK_RESULTS)/6_final.spef $(CHECK_SHELL) -threads 4 -exit -no_init \
			scripts/report_routed_timing.tcl > $(CHECK_REPORTS)/routed_$$corner.log 2>&1 || exit 1; \
	done
	tclsh scripts/route_gate.tcl $(CHECK_RESULT_REPORTS)/5_eco_drc.rpt $(CHECK_REPORTS)/routed_SS.log $(CHECK_REPORTS)/routed_FF.log $(PENDING)

# WORST PATHS
# Short excerpts of the five worst setup paths at SS and hold paths at FF in
# the mode func, and the worst path into each edge store enable
WORST_PATHS_TO = u_x_engine.u_edge_store.u_macro/ce_in u_z_engine.u_edge_store.u_macro/ce_in

worst-paths: $(CHECK_RESULTS)/6_final.spef
	@mkdir -p $(CHECK_REPORTS)
	for corner in SS FF; do \
		CHECK_CORNER=$$corner CHECK_DB=$(TREE_DB) CHECK_SPEF=$(CHECK_RESULTS)/6_final.spef CHECK_PATHS_TO='$(WORST_PATHS_TO)' \
			$(CHECK_SHELL) -threads 4 -exit -no_init scripts/report_worst_paths.tcl > $(CHECK_REPORTS)/worst_paths_$$corner.log 2>&1 || exit 1; \
	done
	sed -n '/^worst_paths:/,$$p' $(CHECK_REPORTS)/worst_paths_SS.log $(CHECK_REPORTS)/worst_paths_FF.log

# UNIT REGIONS
# Where each unit's registers lie, on the placed and on the final database,
# against regions drawn from the macro positions. A miss of the distance
# target passes only while signoff/pending lists it (region_distances).
regions: $(CHECK_RESULTS)/6_final.odb
	@mkdir -p $(CHECK_REPORTS)
	status=0; for stage in place final; do \
		database=$(CHECK_RESULTS)/3_place.odb; [ $$stage = final ] && database=$(CHECK_RESULTS)/6_final.odb; \
		CHECK_DB=$$database $(CHECK_SHELL) -threads 4 -exit -no_init scripts/report_regions.tcl > $(CHECK_REPORTS)/regions_$$stage.log 2>&1 || status=1; \
		grep -E '^(report_regions|FAIL|PASS)' $(CHECK_REPORTS)/regions_$$stage.log; \
	done; \
	if [ $$status -ne 0 ]; then \
		if cat $(CHECK_REPORTS)/regions_place.log $(CHECK_REPORTS)/regions_final.log | grep '^FAIL' | grep -v -q -E 'farther than|misses on'; then exit 1; fi; \
		grep -q '^$(PENDING_PREFIX)region_distances ' $(PENDING) || { echo "FAIL distances missed and not listed in $(PENDING)"; exit 1; }; \
		echo "regions: the distance misses are listed in $(PENDING) ($(PENDING_PREFIX)region_distances)"; \
	fi

# HOLD CELLS
# The hold cells by the kind of pin their chains end at, with their setup
# slack at SS and the ends' hold slack and causes at FF. Hold cells on paths
# under 50 ps of setup slack pass only while signoff/pending lists them
# (hold_cells_setup).
hold-cells: $(CHECK_RESULTS)/6_final.spef
	@mkdir -p $(CHECK_REPORTS)
	status=0; for corner in SS FF; do \
		CHECK_CORNER=$$corner CHECK_DB=$(TREE_DB) CHECK_SPEF=$(CHECK_RESULTS)/6_final.spef \
			$(CHECK_SHELL) -threads 4 -exit -no_init scripts/report_hold_cells.tcl > $(CHECK_REPORTS)/hold_cells_$$corner.log 2>&1 || status=1; \
		grep -E '^(FAIL|PASS)' $(CHECK_REPORTS)/hold_cells_$$corner.log; \
	done; \
	grep -h -E '^hold_cells: (found|kind|memory|lane|other reg|scan|combinational|clock-gate|total|setup slack below)' $(CHECK_REPORTS)/hold_cells_SS.log; \
	if [ $$status -ne 0 ]; then \
		if cat $(CHECK_REPORTS)/hold_cells_SS.log $(CHECK_REPORTS)/hold_cells_FF.log | grep '^FAIL' | grep -v -q 'on paths with less than 50 ps'; then exit 1; fi; \
		grep -q '^$(PENDING_PREFIX)hold_cells_setup ' $(PENDING) || { echo "FAIL hold cells under 50 ps of setup slack and not listed in $(PENDING)"; exit 1; }; \
		echo "hold-cells: the hold cells under 50 ps of setup slack are listed in $(PENDING) ($(PENDING_PREFIX)hold_cells_setup)"; \
	fi

# CORRECTION PORT
# The distance from each cor_* output's driver and from cor_ready's farthest
# load to the port's pin, on the final database, at most 20 um.
correction-port: $(CHECK_RESULTS)/6_final.odb
	@mkdir -p $(CHECK_REPORTS)
	CHECK_DB=$< $(CHECK_SHELL) -threads 4 -exit -no_init scripts/report_correction_port.tcl > $(CHECK_REPORTS)/correction_port.log 2>&1; \
		status=$$?; grep -E '^(correction_port|FAIL|PASS)' $(CHECK_REPORTS)/correction_port.log; \
		if grep -q '^PASS' $(CHECK_REPORTS)/correction_port.log && [ $$status -eq 0 ]; then exit 0; fi; \
		grep -q '^FAIL' $(CHECK_REPORTS)/correction_port.log || exit 1; \
		grep -q '^$(PENDING_PREFIX)correction_port ' $(PENDING) || { echo "FAIL correction port drivers far from their pins and not listed in $(PENDING)"; exit 1; }; \
		echo "correction-port: the far drivers are listed in $(PENDING) ($(PENDING_PREFIX)correction_port)"

# ROWS
# Stretches of the core without rows, outside the macros and the halo that
# the tap step keeps around them.
rows: $(CHECK_RESULTS)/6_final.odb
	@mkdir -p $(CHECK_REPORTS)
	CHECK_DB=$< $(CHECK_SHELL) -threads 4 -exit -no_init scripts/report_rows.tcl > $(CHECK_REPORTS)/rows.log 2>&1; \
		status=$$?; grep -E '^(rows|FAIL|PASS)' $(CHECK_REPORTS)/rows.log; \
		grep -q '^PASS' $(CHECK_REPORTS)/rows.log && [ $$status -eq 0 ]

# BAD INPUTS
# Each of these runs must fail: the gate on a router report with one violation
# that no row lists, the clock tree report on the placed design, which has no
# tree yet, the placed-design reports with limits that the design cannot
# meet (SLVT share 1%, stage spread 10 ps, 4 sinks, utilization 50%), the
# stage-balance report with the flip registers' stage left out, so that they
# fall in no stage, the region report on route-8, whose X engine stands east
# of the roots (for cistus48, on its placement without regions), and the hold
# cell report with a limit of 100 cells.
own-negative: $(CHECK_REPORTS)/routed_SS.log $(CHECK_REPORTS)/routed_FF.log $(NEGATIVE_BUILD)
	printf 'violation type: Short\n\tbbox = (1, 1) - (2, 2) on Layer M2\n' > $(CHECK_REPORTS)/bad_drc.rpt
	! tclsh scripts/route_gate.tcl $(CHECK_REPORTS)/bad_drc.rpt $(CHECK_REPORTS)/routed_SS.log $(CHECK_REPORTS)/routed_FF.log /dev/null
	! CHECK_DB=$(NEGATIVE_PLACED_DB) $(CHECK_SHELL) -threads 4 -exit -no_init scripts/report_clock_tree.tcl > $(CHECK_REPORTS)/bad_clock_tree.log 2>&1
	grep '^FAIL' $(CHECK_REPORTS)/bad_clock_tree.log
	! CHECK_LIMIT=0.01 CHECK_DB=$(CHECK_DB) $(CHECK_SHELL) -threads 4 -exit -no_init scripts/report_slvt_share.tcl > $(CHECK_REPORTS)/bad_slvt_share.log 2>&1
	grep '^FAIL' $(CHECK_REPORTS)/bad_slvt_share.log
	! CHECK_LIMIT=10 CHECK_DB=$(CHECK_DB) $(CHECK_SHELL) -threads 4 -exit -no_init scripts/report_stage_balance.tcl > $(CHECK_REPORTS)/bad_stage_balance.log 2>&1
	grep '^FAIL' $(CHECK_REPORTS)/bad_stage_balance.log
	! CHECK_DROP_STAGE=FLIP CHECK_DB=$(CHECK_DB) $(CHECK_SHELL) -threads 4 -exit -no_init scripts/report_stage_balance.tcl > $(CHECK_REPORTS)/bad_stage_list.log 2>&1
	grep '^FAIL register .*flips_x.* falls in no stage' $(CHECK_REPORTS)/bad_stage_list.log
	! CHECK_LIMIT=4 CHECK_DB=$(CHECK_DB) $(CHECK_SHELL) -threads 4 -exit -no_init scripts/report_clone_fanout.tcl > $(CHECK_REPORTS)/bad_clone_fanout.log 2>&1
	grep '^FAIL' $(CHECK_REPORTS)/bad_clone_fanout.log
	! CHECK_LIMIT=0.5 CHECK_DB=$(NEGATIVE_PLACED_DB) FLOW_CONFIG=$(NEGATIVE_CONFIG) $(CHECK_SHELL) -exit -no_init scripts/check_floorplan.tcl > $(CHECK_REPORTS)/bad_utilization.log 2>&1
	grep '^FAIL utilization' $(CHECK_REPORTS)/bad_utilization.log
	! CHECK_DB=$(NEGATIVE_REGIONS_DB) $(CHECK_SHELL) -threads 4 -exit -no_init scripts/report_regions.tcl > $(CHECK_REPORTS)/bad_regions.log 2>&1
	grep '^FAIL x_engine has' $(CHECK_REPORTS)/bad_regions.log
	! HOLD_CELLS_MAX=100 HOLD_CAUSES=0 CHECK_CORNER=SS CHECK_DB=$(TREE_DB) CHECK_SPEF=$(CHECK_RESULTS)/6_final.spef $(CHECK_SHELL) -threads 4 -exit -no_init scripts/report_hold_cells.tcl > $(CHECK_REPORTS)/bad_hold_cells.log 2>&1
	grep '^FAIL .* hold cells, at most 100' $(CHECK_REPORTS)/bad_hold_cells.log

$(CHECK_REPORTS)/routed_SS.log $(CHECK_REPORTS)/routed_FF.log:
	$(MAKE) --no-print-directory route-gate

# DERIVATIVE CISTUS48
# The design description of cistus48: its RTL copy and top, and the bench at
# six lane sites on the cases timed for them.
D48_CASES := tests/cases/cistus48

d48-design: $(D48_BUILD)/design.json

$(D48_BUILD)/design.json: design.json $(D48_RTL)/patched
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); cases = sys.argv[2]; \
		d["top"] = "cistus48"; \
		d["flow"]["config"] = "flow/cistus48.mk"; \
		d["files"] = [f.replace("rtl/cistus.sv", "rtl/cistus48.sv").replace("rtl/", "build/cistus48/rtl/", 1) for f in d["files"]]; \
		bench = d["bench"]; \
		bench["defines"] = {"CISTUS_TOP": "cistus48", "LANE_SITES": "6"}; \
		bench["data"] = [f.replace("tests/cases/", cases + "/") for f in bench["data"]]; \
		bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]; \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' $< $(D48_CASES) $@

# SIGN-OFF
# The whole run, then the project's own scripts. Each step runs even when an
# earlier one fails, and the target fails if any did.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
OWN_CHECKS = check-floorplan stage-balance clone-fanout slvt-share clock-tree route-gate reset-sim reset-phase lane-latency gate-activity scan-shift unit-benches deadline views
# The memory check holds the RTL of release 1.1 to no access while idle, which
# 1.0 misses; the place of each unit's registers is judged from release 1.2 on.
OWN_CHECKS += $(if $(filter 1.1 1.2,$(RELEASE)),memory-activity)
OWN_CHECKS += $(if $(filter 1.2,$(RELEASE)),regions hold-cells)
OWN_CHECKS += $(if $(filter cistus48,$(LEVEL)),correction-port rows)

# With no LEVEL given, both levels are signed off, cistus (its release under
# RELEASE) first.
ifeq ($(origin LEVEL),file)
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff LEVEL=cistus || status=1; \
	$(MAKE) --no-print-directory signoff LEVEL=cistus48 || status=1; \
	exit $$status
else
signoff: $(RELEASE_BUILD) $(RELEASE_DESIGN)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "failed: $$check"; status=1; }; done; \
	exit $$status
endif

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "failed: $$check"; status=1; }; done; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
