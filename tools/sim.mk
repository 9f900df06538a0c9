SIM_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_BUILD ?= $(SIM_ROOT)/build/simchecks
FLOW_HOME ?= /opt/orfs/flow
POPPY ?= poppy
LAYPNR ?= /usr/local/bin/laypnr
SIM_THREADS ?= 4
SIM_RTL_DIR ?= $(SIM_ROOT)/rtl
SIM_SEED ?= 5
SIM_TIMEOUT ?= 600
LANE_LATENCY_LIMIT ?= 10
LANE_LATENCY_CASES ?= workload density

# The final routed database of the flow, written out with scan_out kept. Another
# database can be given with SCAN_DB, or a netlist with SCAN_NETLIST.
SCAN_DB ?= $(SIM_ROOT)/build/flow/results/asap7/cistus/base/6_final.odb
SCAN_NETLIST ?= $(SIM_BUILD)/placed.v

# LEVEL UNDER SIMULATION
# cistus at ten lane sites by default, or the derivative cistus48 at six with
# its own RTL copy, cases and folder. The scan shift reads the derivative's
# final database unless SCAN_DB or SCAN_NETLIST names another.
LEVEL ?= cistus
ifeq ($(LEVEL),cistus)
SIM_TOP := cistus
SIM_SITES := 10
SIM_CASES := tests/cases
OTHER_CASES := tests/cases/cistus48
SCAN_NEGATIVE := yes
else ifeq ($(LEVEL),cistus48)
SIM_TOP := cistus48
SIM_SITES := 6
SIM_CASES := tests/cases/cistus48
OTHER_CASES := tests/cases
SIM_RTL_DIR := $(SIM_ROOT)/build/cistus48/rtl
SIM_BUILD := $(SIM_ROOT)/build/simchecks-cistus48
SCAN_DB := $(if $(filter command line environment,$(origin SCAN_DB)),$(SCAN_DB),$(SIM_ROOT)/build/cistus48/flow/results/asap7/cistus48/base/6_final.odb)
SCAN_NEGATIVE := yes
else
$(error LEVEL is cistus or cistus48, not $(LEVEL))
endif
OTHER_SITES := $(if $(filter 10,$(SIM_SITES)),6,10)
SIM_ROUND_CYCLES = $(shell cd $(SIM_ROOT)/model && python3 -c 'import schedule; print(schedule.round_cycles($(SIM_SITES)))')

SIM_RTL = $(sort $(wildcard $(SIM_RTL_DIR)/*.sv))
SIM_MODELS = $(sort $(wildcard $(SIM_ROOT)/macros/*.v))
SIM_MEMORIES = $(sort $(wildcard $(SIM_ROOT)/macros/fake*.v))
KIT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SIM = timeout $(SIM_TIMEOUT) $(POPPY) sim --seed $(SIM_SEED) --threads $(SIM_THREADS)

.PHONY: sim-checks reset-sim lane-latency gate-activity memory-activity memory-activity-negative scan-shift unit-benches \
	reset-phase checks-negative deadline

sim-checks: reset-sim lane-latency gate-activity scan-shift

# FOUR-STATE RESET
# Probes come from the reference RTL, so the negative runs probe the same registers.
$(SIM_BUILD)/reset_probes.sv: $(SIM_RTL) $(SIM_ROOT)/scripts/reset_probes.py
	@mkdir -p $(@D)
	python3 $(SIM_ROOT)/scripts/reset_probes.py $(SIM_RTL_DIR) $@ $(SIM_TOP)

# run_reset(rtl folder, log, site count)
define run_reset
	ls $(1)/*.sv $(SIM_MODELS) > $(2:.log=.f)
	cd $(SIM_ROOT) && $(SIM) -f $(2:.log=.f) +define+CISTUS_TOP=$(SIM_TOP) +define+LANE_SITES=$(or $(3),$(SIM_SITES)) \
		+define+ROUND_CYCLES=$(SIM_ROUND_CYCLES) tb/reset_x_tb.sv $(SIM_BUILD)/reset_probes.sv --top reset_x_tb > $(2) 2>&1; \
		echo "simulator exit $$?" >> $(2)
endef

reset-sim: $(SIM_BUILD)/reset_probes.sv
	$(call run_reset,$(SIM_RTL_DIR),$(SIM_BUILD)/reset_x.log)
	@grep -E '^(SITES|STEP|UNKNOWN|NOT RESET|FAULT|NOTE|SUMMARY|RESET_X)' $(SIM_BUILD)/reset_x.log || true
	@grep -q '^simulator exit 0$$' $(SIM_BUILD)/reset_x.log && grep -q '^RESET_X PASS' $(SIM_BUILD)/reset_x.log \
		|| { echo "FAIL reset-sim, the log ends:"; tail -5 $(SIM_BUILD)/reset_x.log; exit 1; }

# LANE LATENCY
# run_latency(rtl folder, log prefix, site count)
define run_latency
	ls $(1)/*.sv $(SIM_MODELS) > $(2).f
	cd $(SIM_ROOT) && for test in $(LANE_LATENCY_CASES); do \
		$(SIM) -f $(2).f +define+CISTUS_TOP=$(SIM_TOP) +define+LANE_SITES=$(or $(3),$(SIM_SITES)) tb/lane_latency_tb.sv --top lane_latency_tb +test=$$test +cases=$(SIM_CASES) \
			> $(2)_$$test.log 2>&1; \
		echo "simulator exit $$?" >> $(2)_$$test.log; \
	done
endef

lane-latency:
	@mkdir -p $(SIM_BUILD)
	$(call run_latency,$(SIM_RTL_DIR),$(SIM_BUILD)/latency)
	@status=0; for test in $(LANE_LATENCY_CASES); do \
		grep -q '^simulator exit 0$$' $(SIM_BUILD)/latency_$$test.log || { echo "FAIL the $$test run did not end cleanly"; status=1; }; \
	done; \
	python3 $(SIM_ROOT)/scripts/lane_latency.py $(LANE_LATENCY_LIMIT) $(foreach test,$(LANE_LATENCY_CASES),$(SIM_BUILD)/latency_$(test).log) \
		> $(SIM_BUILD)/lane_latency.rpt 2>&1; \
	verdict=$$?; cat $(SIM_BUILD)/lane_latency.rpt; [ $$verdict -eq 0 ] && [ $$status -eq 0 ]

# CLOCK-GATE ACTIVITY
# The workload run of the testbench with a probe on every clock-gate cell
GATE_PROBES = tb/gate_activity.sv

# run_gates(rtl folder, log, probes, test, cases folder, site count)
define run_gates
	ls $(1)/*.sv $(SIM_MODELS) > $(2:.log=.f)
	cd $(SIM_ROOT) && $(SIM) -f $(2:.log=.f) +define+CISTUS_TOP=$(SIM_TOP) +define+LANE_SITES=$(or $(6),$(SIM_SITES)) \
		tb/activity_tb.sv tb/cistus_tb.sv $(3) --top cistus_tb +test=$(or $(4),workload) +cases=$(or $(5),$(SIM_CASES)) > $(2) 2>&1; \
		echo "simulator exit $$?" >> $(2)
endef

gate-activity:
	@mkdir -p $(SIM_BUILD)
	$(call run_gates,$(SIM_RTL_DIR),$(SIM_BUILD)/gate_activity.log,$(GATE_PROBES))
	@grep -E '^(SITES|ACTIVITY|FAULT|SUMMARY)' $(SIM_BUILD)/gate_activity.log || true
	@grep -q '^simulator exit 0$$' $(SIM_BUILD)/gate_activity.log && grep -q '^BENCH PASS' $(SIM_BUILD)/gate_activity.log \
		|| { echo "FAIL gate-activity, the log ends:"; tail -5 $(SIM_BUILD)/gate_activity.log; exit 1; }

# MEMORY ACTIVITY
# The same run with a probe on every macro port and on each engine's edge
# store: no access at all while the block is idle, and no edge read outside a
# fetch. The release 1.0 RTL fails it, because an engine that commits with a
# fetch under way goes on reading its edge store until the next window, so the
# check stays out of gate-activity, which also runs on release 1.0.
MEMORY_PROBES = $(GATE_PROBES) tb/memory_quiet.sv
MEMORY_BAD_RTL ?= $(if $(filter cistus48,$(LEVEL)),$(MEMORY_NEGATIVE)/release_1.0/rtl,$(SIM_ROOT)/rtl)
MEMORY_NEGATIVE = $(SIM_BUILD)/memory_negative

memory-activity:
	@mkdir -p $(SIM_BUILD)
	$(call run_gates,$(SIM_RTL_DIR),$(SIM_BUILD)/memory_activity.log,$(MEMORY_PROBES))
	@grep -E '^(SITES|MEMORY|FAULT|SUMMARY|BENCH)' $(SIM_BUILD)/memory_activity.log || true
	@grep -q '^simulator exit 0$$' $(SIM_BUILD)/memory_activity.log && grep -q '^BENCH PASS' $(SIM_BUILD)/memory_activity.log \
		&& grep -q '^MEMORY_QUIET PASS' $(SIM_BUILD)/memory_activity.log \
		|| { echo "FAIL memory-activity, the log ends:"; tail -5 $(SIM_BUILD)/memory_activity.log; exit 1; }

# The second bad input is release 1.1 with one edge read of the X engine in
# the idle end of the run. It must fail on that read alone, once as an access
# while idle and once as a read outside a fetch.
MEMORY_RELEASE_RTL ?= $(if $(filter cistus48,$(LEVEL)),$(SIM_RTL_DIR),$(ECO_BUILD)/rtl)
MEMORY_IDLE_READ = $(SIM_ROOT)/tests/negative/x_edge_read_once_idle.patch

# The patch reads at edge 79,800, 177 edges into the idle end of the workload
# at ten sites. The workload of cistus48 ends 32,234 edges later, so its read
# is moved by as many edges.
MEMORY_IDLE_EDGE = $(if $(filter cistus48,$(LEVEL)),112034,79800)

# Both bad inputs must fail on the probe's faults alone: the bench passes,
# and every fault line is the probe's.
# The derivative's release 1.0 is rtl/ with the derivative's patch.
memory-activity-negative: eco-rtl $(if $(filter cistus48,$(LEVEL)),d48-rtl)
	rm -rf $(MEMORY_NEGATIVE)
	mkdir -p $(MEMORY_NEGATIVE)/release_1.0 $(MEMORY_NEGATIVE)/idle_read/rtl
	$(if $(filter cistus48,$(LEVEL)),mkdir -p $(MEMORY_NEGATIVE)/release_1.0/rtl && cp $(SIM_ROOT)/rtl/*.sv $(MEMORY_NEGATIVE)/release_1.0/rtl/ \
		&& for patch in $(D48_PATCHES); do patch -d $(MEMORY_NEGATIVE)/release_1.0 -p1 -E --no-backup-if-mismatch < $$patch || exit 1; done)
	@ls $(MEMORY_BAD_RTL)/*.sv > /dev/null 2>&1 || { echo "FAIL no RTL in $(MEMORY_BAD_RTL)"; exit 1; }
	@ls $(MEMORY_RELEASE_RTL)/*.sv > /dev/null 2>&1 || { echo "FAIL no release 1.1 RTL in $(MEMORY_RELEASE_RTL)"; exit 1; }
	$(call run_gates,$(MEMORY_BAD_RTL),$(MEMORY_NEGATIVE)/release_1.0/memory_activity.log,$(MEMORY_PROBES))
	cp $(MEMORY_RELEASE_RTL)/*.sv $(MEMORY_NEGATIVE)/idle_read/rtl/
	patch -d $(MEMORY_NEGATIVE)/idle_read -p1 --no-backup-if-mismatch < $(MEMORY_IDLE_READ) \
		|| { echo "FAIL $(MEMORY_IDLE_READ) does not apply to $(MEMORY_RELEASE_RTL)"; exit 1; }
	sed -i "s/17'd79800/17'd$(MEMORY_IDLE_EDGE)/" $(MEMORY_NEGATIVE)/idle_read/rtl/uf_engine.sv
	grep -q "stray_count == 17'd$(MEMORY_IDLE_EDGE))" $(MEMORY_NEGATIVE)/idle_read/rtl/uf_engine.sv
	$(call run_gates,$(MEMORY_NEGATIVE)/idle_read/rtl,$(MEMORY_NEGATIVE)/idle_read/memory_activity.log,$(MEMORY_PROBES))
	@status=0; \
	log=$(MEMORY_NEGATIVE)/release_1.0/memory_activity.log; \
	name="negative memory activity, release 1.0"; \
	missed=0; \
	grep -E '^(MEMORY|FAULT|BENCH)' $$log | head -40; \
	grep -q '^simulator exit 1$$' $$log || { echo "$$name: the simulator did not end with the probe's error"; missed=1; }; \
	grep -q '^MEMORY_QUIET FAIL' $$log || { echo "$$name: no MEMORY_QUIET FAIL"; missed=1; }; \
	grep -q '^FAULT memory: [0-9]* edge store reads of engine [XZ] outside a fetch' $$log \
		|| { echo "$$name: no edge read outside a fetch"; missed=1; }; \
	grep -q '^FAULT memory: [0-9]* accesses of fakeram_256x64 while the block is idle' $$log \
		|| { echo "$$name: no edge read while idle"; missed=1; }; \
	grep -q '^BENCH PASS' $$log || { echo "$$name: the bench failed as well"; missed=1; }; \
	if grep '^FAULT' $$log | grep -v -q '^FAULT memory: '; then echo "$$name: faults of other checks"; missed=1; fi; \
	if [ $$missed -eq 0 ]; then echo "$$name: failed as it should"; else echo "FAIL $$name: NOT CAUGHT, see $$log"; status=1; fi; \
	log=$(MEMORY_NEGATIVE)/idle_read/memory_activity.log; \
	name="negative memory activity, one X edge read while idle"; \
	missed=0; \
	grep -E '^(MEMORY|FAULT|BENCH)' $$log | head -40; \
	grep -q '^simulator exit 1$$' $$log || { echo "$$name: the simulator did not end with the probe's error"; missed=1; }; \
	grep -q '^MEMORY_QUIET FAIL' $$log || { echo "$$name: no MEMORY_QUIET FAIL"; missed=1; }; \
	grep -q '^BENCH PASS' $$log || { echo "$$name: the bench failed as well"; missed=1; }; \
	[ "$$(grep -c '^FAULT memory: .* while the block is idle at ' $$log)" = 1 ] \
		&& grep -q '^FAULT memory: fakeram_256x64 read while the block is idle at .*\.u_x_engine\.u_edge_store\.u_macro$$' $$log \
		|| { echo "$$name: not exactly one idle access, the X edge read"; missed=1; }; \
	grep -q '^FAULT memory: 1 accesses of fakeram_256x64 while the block is idle$$' $$log \
		|| { echo "$$name: the idle accesses are not counted as one edge store read"; missed=1; }; \
	grep -q '^FAULT memory: edge store of engine X read outside a fetch at .*, in IDLE$$' $$log \
		&& grep -q '^FAULT memory: 1 edge store reads of engine X outside a fetch$$' $$log \
		|| { echo "$$name: the read is not the one stray edge read of engine X"; missed=1; }; \
	[ "$$(grep -c '^FAULT' $$log)" = 4 ] || { echo "$$name: fault lines besides the four of the read"; missed=1; }; \
	if [ $$missed -eq 0 ]; then echo "$$name: failed as it should"; else echo "FAIL $$name: NOT CAUGHT, see $$log"; status=1; fi; \
	exit $$status

# SCAN SHIFT
# The placed netlist is written again whenever the flow's database is newer.
# The database is no prerequisite, so a check never starts the flow itself.
define scan_netlist
	@if [ "$(SCAN_NETLIST)" = "$(SIM_BUILD)/placed.v" ]; then \
		test -f "$(SCAN_DB)" || { echo "FAIL no placed database '$(SCAN_DB)', give SCAN_DB or SCAN_NETLIST"; exit 1; }; \
		if [ ! -f $(SCAN_NETLIST) ] || [ $(SCAN_DB) -nt $(SCAN_NETLIST) ]; then \
			mkdir -p $(SIM_BUILD); \
			echo "writing $(SCAN_NETLIST) from $(SCAN_DB)"; \
			PLACED_DB=$(SCAN_DB) NETLIST=$(SCAN_NETLIST) $(LAYPNR) -exit -no_init $(SIM_ROOT)/scripts/write_scan_netlist.tcl \
				> $(SIM_BUILD)/write_netlist.log 2>&1 || { tail -5 $(SIM_BUILD)/write_netlist.log; exit 1; }; \
		fi; \
	fi
	@test -f $(SCAN_NETLIST) || { echo "FAIL no netlist $(SCAN_NETLIST)"; exit 1; }
endef

# run_scan(netlist, output folder, site count): the chain trace and the shift run, each leaving its verdict
define run_scan
	mkdir -p $(2)
	cd $(SIM_ROOT) && python3 scripts/scan_chains.py $(1) $(2) > $(2)/chains.log 2>&1; echo "trace exit $$?" >> $(2)/chains.log
	{ ls $(KIT_MODELS); echo $(2)/netlist_sim.v; ls $(SIM_MEMORIES); echo tb/scan_shift_tb.sv; cat $(2)/chains.f; } > $(2)/files.f
	cd $(SIM_ROOT) && $(SIM) -f $(2)/files.f +define+CISTUS_TOP=$(SIM_TOP) +define+LANE_SITES=$(or $(3),$(SIM_SITES)) -nospecify --top scan_shift_tb > $(2)/shift.log 2>&1; \
		echo "simulator exit $$?" >> $(2)/shift.log
endef

scan-shift:
	$(scan_netlist)
	@test -n "$(KIT_MODELS)" || { echo "FAIL no cell models under $(FLOW_HOME)/platforms/asap7"; exit 1; }
	$(call run_scan,$(SCAN_NETLIST),$(SIM_BUILD)/scan)
	@cat $(SIM_BUILD)/scan/chains.log
	@grep -E '^(SITES|CHAIN|SUMMARY|SCAN_SHIFT|FAULT)' $(SIM_BUILD)/scan/shift.log || true
	@grep -q '^trace exit 0$$' $(SIM_BUILD)/scan/chains.log && grep -q '^simulator exit 0$$' $(SIM_BUILD)/scan/shift.log \
		&& grep -q '^SCAN_SHIFT PASS' $(SIM_BUILD)/scan/shift.log \
		|| { echo "FAIL scan-shift, the shift log ends:"; tail -5 $(SIM_BUILD)/scan/shift.log; exit 1; }

# UNIT BENCHES
# The front end, and the hand-off rings with both engines, over every engine
# vector set and once with commits stalled at random.
UNIT_TESTS ?= sparse busy dense disjoint boundary empty

# run_units(rtl folder, macro folder, log folder)
define run_units
	mkdir -p $(3)
	ls $(1)/*.sv $(2)/*.v > $(3)/files.f
	cd $(SIM_ROOT) && $(SIM) -f $(3)/files.f tests/unit/front_end_tb.sv --top front_end_tb > $(3)/front_end.log 2>&1; \
		echo "simulator exit $$?" >> $(3)/front_end.log
	cd $(SIM_ROOT) && for test in $(UNIT_TESTS); do \
		$(SIM) -f $(3)/files.f tests/unit/handoff_tb.sv --top handoff_tb +test=$$test > $(3)/handoff_$$test.log 2>&1; \
		echo "simulator exit $$?" >> $(3)/handoff_$$test.log; \
	done
	cd $(SIM_ROOT) && $(SIM) -f $(3)/files.f tests/unit/handoff_tb.sv --top handoff_tb +test=sparse +stall \
		> $(3)/handoff_stall.log 2>&1; echo "simulator exit $$?" >> $(3)/handoff_stall.log
endef

unit-benches:
	rm -rf $(SIM_BUILD)/unit
	$(call run_units,$(SIM_RTL_DIR),$(SIM_ROOT)/macros,$(SIM_BUILD)/unit)
	@grep -h -E '^(STEP|test |BENCH)' $(SIM_BUILD)/unit/*.log || true
	@status=0; for log in $(SIM_BUILD)/unit/*.log; do \
		grep -q '^simulator exit 0$$' $$log && grep -q '^BENCH PASS' $$log || { echo "FAIL $$log"; status=1; }; \
	done; exit $$status

# RESET PHASE
# The top bench on the reset-phase case with a probe on the sequencer. Its
# last two resets must fall in layer 2 and then in layer 3 of the second round.
PHASE_PROBES = tb/reset_phase.sv

# check_phase(log): the bench's verdict, then the last two resets against their layers
define check_phase
	@grep -E '^(PHASE|FAULT|BENCH)' $(1) || true
	@if ! grep -q '^simulator exit 0$$' $(1) || ! grep -q '^BENCH PASS' $(1); then \
		echo "RESET_PHASE FAIL, the bench failed" >> $(1); \
	elif grep '^PHASE' $(1) | tail -2 | head -1 | grep -q ': round 1, layer 2,' \
		&& grep '^PHASE' $(1) | tail -1 | grep -q ': round 1, layer 3,'; then \
		echo "RESET_PHASE PASS" >> $(1); \
	else \
		echo "RESET_PHASE FAIL, the last two resets miss layer 2 and layer 3 of round 1" >> $(1); \
	fi
	@grep '^RESET_PHASE' $(1)
endef

reset-phase:
	@mkdir -p $(SIM_BUILD)
	$(call run_gates,$(SIM_RTL_DIR),$(SIM_BUILD)/reset_phase.log,$(PHASE_PROBES),reset_phase)
	$(call check_phase,$(SIM_BUILD)/reset_phase.log)
	@grep -q '^RESET_PHASE PASS' $(SIM_BUILD)/reset_phase.log

# SUSTAINED ARRIVAL
# The top bench, unchanged, with the deadline monitor bound into the block, on
# thousands of rounds at the specified arrival interval. At a 3% error rate,
# and with the test network whose wrong flips double the defects at 1%, the
# residual outruns the engines, and syn_ready must fall there.
# LEVEL=cistus48 runs the derivative: 48 lanes, a round every 2,100 cycles
# (1.5 us) and its own cases. There the 4% stream and the heavy test network
# stay just over the deadline, and the 256-round history holds their backlog
# to the end of the run, so syn_ready must fall only at 5%.
DEADLINE_TIMEOUT ?= 1800

ifeq ($(LEVEL),cistus)
DEADLINE_BUILD = $(SIM_BUILD)/deadline
DEADLINE_SOURCES = $(SIM_RTL) $(SIM_MODELS)
DEADLINE_CASES ?= sustained_05 sustained_10 sustained_20 sustained_30 network_05 network_10 network_10_heavy
DEADLINE_FALLS ?= sustained_30 network_10_heavy
DEADLINE_OVER ?=
DEADLINE_OPTIONS =
DEADLINE_REPORT_OPTIONS =
DEADLINE_OTHER_INTERVAL = 2100
else ifeq ($(LEVEL),cistus48)
DEADLINE_RTL_DIR ?= $(SIM_ROOT)/build/cistus48/rtl
DEADLINE_INTERVAL = 2100
DEADLINE_BUILD = $(SIM_ROOT)/build/cistus48/deadline
DEADLINE_SOURCES = $(DEADLINE_RTL_DIR)/*.sv $(SIM_MODELS)
DEADLINE_CASES ?= sustained_05 sustained_10 sustained_20 sustained_30 sustained_40 sustained_50 network_05 network_10 \
	network_10_heavy
DEADLINE_FALLS ?= sustained_50
DEADLINE_OVER ?= sustained_40 network_10_heavy
DEADLINE_OPTIONS = -D CISTUS_TOP=cistus48 -D LANE_SITES=6 +cases=tests/cases/cistus48 +round_interval=$(DEADLINE_INTERVAL)
DEADLINE_REPORT_OPTIONS = --interval $(DEADLINE_INTERVAL)
DEADLINE_OTHER_INTERVAL = 1400
DEADLINE_NEEDS = $(DEADLINE_RTL_DIR)/patched
endif

DEADLINE_LOGS = $(addprefix $(DEADLINE_BUILD)/,$(addsuffix .log,$(DEADLINE_CASES)))

.PHONY: $(DEADLINE_BUILD)/files.f $(DEADLINE_LOGS) deadline-negative

# Each case is a target of its own, so make -j2 runs two side by side.
deadline: $(DEADLINE_LOGS)
	python3 $(SIM_ROOT)/scripts/deadline_report.py $(DEADLINE_BUILD) $(DEADLINE_CASES) $(DEADLINE_REPORT_OPTIONS) \
		$(addprefix --expect-fall ,$(DEADLINE_FALLS)) $(addprefix --expect-over ,$(DEADLINE_OVER)) > $(DEADLINE_BUILD)/deadline.rpt 2>&1; \
		status=$$?; cat $(DEADLINE_BUILD)/deadline.rpt; exit $$status

$(DEADLINE_BUILD)/files.f: $(DEADLINE_NEEDS)
	@mkdir -p $(DEADLINE_BUILD)
	{ ls $(DEADLINE_SOURCES); echo $(SIM_ROOT)/tb/activity_tb.sv; \
		echo $(SIM_ROOT)/tb/cistus_tb.sv; echo $(SIM_ROOT)/tb/deadline_monitor.sv; } > $@

$(DEADLINE_LOGS): $(DEADLINE_BUILD)/%.log: $(DEADLINE_BUILD)/files.f
	cd $(SIM_ROOT) && timeout $(DEADLINE_TIMEOUT) $(POPPY) sim --seed $(SIM_SEED) --threads $(SIM_THREADS) -f $< \
		--top cistus_tb +test=$* $(DEADLINE_OPTIONS) > $@ 2>&1; \
		echo "simulator exit $$?" >> $@

# The report on the last run's logs with wrong expectations, each of which must
# fail with its own line for every case concerned.
DEADLINE_NEGATIVE = $(DEADLINE_BUILD)/negative
DEADLINE_KEEPS = $(filter-out $(DEADLINE_FALLS) $(DEADLINE_OVER),$(DEADLINE_CASES))
DEADLINE_EXPECTED = $(addprefix --expect-fall ,$(DEADLINE_FALLS)) $(addprefix --expect-over ,$(DEADLINE_OVER))

# wrong_report(name, report options)
define wrong_report
	-python3 $(SIM_ROOT)/scripts/deadline_report.py $(DEADLINE_BUILD) $(DEADLINE_CASES) $(2) \
		> $(DEADLINE_NEGATIVE)/$(1).rpt 2>&1; echo "report exit $$?" >> $(DEADLINE_NEGATIVE)/$(1).rpt
endef

# report_caught(name, failure after the case name, cases)
define report_caught
	@missed=0; grep -q '^report exit 1$$' $(DEADLINE_NEGATIVE)/$(1).rpt || missed=1; \
	for case in $(3); do grep -q "^FAIL $$case: $(2)" $(DEADLINE_NEGATIVE)/$(1).rpt || missed=1; done; \
	if [ $$missed -eq 0 ]; then echo "negative deadline, $(1), $(2): failed as it should"; \
	else echo "negative deadline, $(1), $(2): NOT CAUGHT, see $(DEADLINE_NEGATIVE)/$(1).rpt"; touch $(DEADLINE_NEGATIVE)/missed; fi
endef

deadline-negative:
	@grep -q '^PASS deadline' $(DEADLINE_BUILD)/deadline.rpt \
		|| { echo "FAIL no passing deadline report in $(DEADLINE_BUILD) to start from"; exit 1; }
	rm -rf $(DEADLINE_NEGATIVE)
	mkdir -p $(DEADLINE_NEGATIVE)
	$(call wrong_report,keeps_up_as_falling,$(DEADLINE_REPORT_OPTIONS) $(DEADLINE_EXPECTED) $(addprefix --expect-fall ,$(DEADLINE_KEEPS)))
	$(call report_caught,keeps_up_as_falling,syn_ready never fell,$(DEADLINE_KEEPS))
	$(call wrong_report,keeps_up_as_over,$(DEADLINE_REPORT_OPTIONS) $(DEADLINE_EXPECTED) $(addprefix --expect-over ,$(DEADLINE_KEEPS)))
	$(call report_caught,keeps_up_as_over,every mean window is within the deadline,$(DEADLINE_KEEPS))
	$(call wrong_report,nothing_expected,$(DEADLINE_REPORT_OPTIONS))
	$(call report_caught,nothing_expected,syn_ready fell,$(DEADLINE_FALLS))
	$(if $(DEADLINE_OVER),$(call report_caught,nothing_expected,mean window over the deadline,$(DEADLINE_OVER)))
	$(call wrong_report,other_interval,--interval $(DEADLINE_OTHER_INTERVAL) $(DEADLINE_EXPECTED))
	$(call report_caught,other_interval,the monitor counted windows over,$(DEADLINE_CASES))
	@test ! -e $(DEADLINE_NEGATIVE)/missed

# NEGATIVE RUNS
comma := ,

define scan_negative
	python3 $(SIM_ROOT)/scripts/break_scan.py $(SCAN_NETLIST) $(NEGATIVE)/scan_cut/netlist.v cut
	$(call run_scan,$(NEGATIVE)/scan_cut/netlist.v,$(NEGATIVE)/scan_cut)
	$(call expect,scan trace with a cut chain,$(NEGATIVE)/scan_cut/chains.log,^scan_chains: FAIL)
	$(call expect,scan shift with a cut chain,$(NEGATIVE)/scan_cut/shift.log,^SCAN_SHIFT FAIL)
	python3 $(SIM_ROOT)/scripts/break_scan.py $(SCAN_NETLIST) $(NEGATIVE)/scan_swap/netlist.v swap
	$(call run_scan,$(NEGATIVE)/scan_swap/netlist.v,$(NEGATIVE)/scan_swap)
	$(call expect,scan trace with scan and data inputs swapped,$(NEGATIVE)/scan_swap/chains.log,^scan_chains: FAIL)
	$(call expect,scan shift with scan and data inputs swapped,$(NEGATIVE)/scan_swap/shift.log,^SCAN_SHIFT FAIL)
	$(call run_scan,$(SCAN_NETLIST),$(NEGATIVE)/scan_sites,$(OTHER_SITES))
	$(call expect,scan shift asked for $(OTHER_SITES) sites,$(NEGATIVE)/scan_sites/shift.log,^SCAN_SHIFT FAIL)
	$(call expect,scan shift reports the $(SIM_SITES) sites of the netlist,$(NEGATIVE)/scan_sites/shift.log,^SITES elaborated $(SIM_SITES)$(comma) $(OTHER_SITES) asked for)
endef

# Each check runs on a bad input and must report its own failure there. A run
# that fails for another reason, such as a build error, does not count.
NEGATIVE = $(SIM_BUILD)/negative

# expect(name, log, failure pattern)
define expect
	@if grep -q '$(3)' $(2); then echo "negative $(1): failed as it should"; \
	else echo "negative $(1): NOT CAUGHT, see $(2)"; touch $(NEGATIVE)/missed; fi
endef

# The scan runs need a netlist, which cistus48 has only once SCAN_DB or
# SCAN_NETLIST is given.
checks-negative: $(SIM_BUILD)/reset_probes.sv
	$(if $(SCAN_NEGATIVE),$(scan_netlist))
	rm -rf $(NEGATIVE)
	mkdir -p $(NEGATIVE)
	python3 $(SIM_ROOT)/scripts/break_reset.py $(SIM_RTL_DIR) $(NEGATIVE)/reset_pending front_end swap_pending
	$(call run_reset,$(NEGATIVE)/reset_pending,$(NEGATIVE)/reset_pending.log)
	$(call expect,reset without swap_pending reset,$(NEGATIVE)/reset_pending.log,^RESET_X FAIL)
	python3 $(SIM_ROOT)/scripts/break_reset.py $(SIM_RTL_DIR) $(NEGATIVE)/reset_phase correction_output z_phase
	$(call run_reset,$(NEGATIVE)/reset_phase,$(NEGATIVE)/reset_phase.log)
	$(call expect,reset without z_phase reset,$(NEGATIVE)/reset_phase.log,^RESET_X FAIL)
	python3 $(SIM_ROOT)/scripts/break_reset.py $(SIM_RTL_DIR) $(NEGATIVE)/reset_gate clock_gate
	$(call run_reset,$(NEGATIVE)/reset_gate,$(NEGATIVE)/reset_gate.log)
	$(call expect,reset with clock gates closed in reset,$(NEGATIVE)/reset_gate.log,^RESET_X FAIL)
	$(call run_latency,$(SIM_RTL_DIR),$(NEGATIVE)/latency)
	-python3 $(SIM_ROOT)/scripts/lane_latency.py 7 $(foreach test,$(LANE_LATENCY_CASES),$(NEGATIVE)/latency_$(test).log) \
		> $(NEGATIVE)/latency_limit.rpt 2>&1
	$(call expect,lane latency with a limit of 7,$(NEGATIVE)/latency_limit.rpt,^FAIL overall worst)
	python3 $(SIM_ROOT)/scripts/break_latency.py $(SIM_RTL_DIR) $(NEGATIVE)/late_rtl
	$(call run_latency,$(NEGATIVE)/late_rtl,$(NEGATIVE)/late)
	-python3 $(SIM_ROOT)/scripts/lane_latency.py $(LANE_LATENCY_LIMIT) $(foreach test,$(LANE_LATENCY_CASES),$(NEGATIVE)/late_$(test).log) \
		> $(NEGATIVE)/latency_late.rpt 2>&1
	$(call expect,lane latency with lanes three cycles late,$(NEGATIVE)/latency_late.rpt,^FAIL overall worst)
	python3 $(SIM_ROOT)/scripts/break_gate.py $(SIM_RTL_DIR) $(NEGATIVE)/gate_rtl
	$(call run_gates,$(NEGATIVE)/gate_rtl,$(NEGATIVE)/gate_activity.log,$(GATE_PROBES))
	$(call expect,gate activity with the round-event control gate open when idle,$(NEGATIVE)/gate_activity.log,^ACTIVITY round-event control gate.*MISSED)
	$(if $(SCAN_NEGATIVE),$(scan_negative),@echo "negative scan runs: no netlist of $(LEVEL), not run")
	python3 $(SIM_ROOT)/scripts/break_collision.py $(SIM_RTL_DIR) $(SIM_ROOT)/macros $(NEGATIVE)/handoff_limit handoff_limit
	$(call run_units,$(NEGATIVE)/handoff_limit/rtl,$(NEGATIVE)/handoff_limit/macros,$(NEGATIVE)/handoff_limit/logs)
	$(call expect,hand-off ring written over a window's oldest round,$(NEGATIVE)/handoff_limit/logs/handoff_sparse.log,^BENCH FAIL)
	python3 $(SIM_ROOT)/scripts/break_collision.py $(SIM_RTL_DIR) $(SIM_ROOT)/macros $(NEGATIVE)/config_wait config_wait
	$(call run_units,$(NEGATIVE)/config_wait/rtl,$(NEGATIVE)/config_wait/macros,$(NEGATIVE)/config_wait/logs)
	$(call expect,configuration packet taken while a swap is pending,$(NEGATIVE)/config_wait/logs/front_end.log,^BENCH FAIL)
	python3 $(SIM_ROOT)/scripts/break_collision.py $(SIM_RTL_DIR) $(SIM_ROOT)/macros $(NEGATIVE)/root_late root_late
	$(call run_units,$(NEGATIVE)/root_late/rtl,$(NEGATIVE)/root_late/macros,$(NEGATIVE)/root_late/logs)
	$(call expect,root memory writing one edge late,$(NEGATIVE)/root_late/logs/handoff_busy.log,^BENCH FAIL)
	$(call run_reset,$(SIM_RTL_DIR),$(NEGATIVE)/reset_sites.log,$(OTHER_SITES))
	$(call expect,reset bench asked for $(OTHER_SITES) sites,$(NEGATIVE)/reset_sites.log,^FAULT edge .*: $(SIM_SITES) lane sites elaborated$(comma) $(OTHER_SITES) asked for)
	$(call run_latency,$(SIM_RTL_DIR),$(NEGATIVE)/latency_sites,$(OTHER_SITES))
	$(call expect,lane latency bench asked for $(OTHER_SITES) sites,$(NEGATIVE)/latency_sites_workload.log,^FAULT cycle .*: $(SIM_SITES) lane sites elaborated$(comma) $(OTHER_SITES) asked for)
	$(call run_gates,$(SIM_RTL_DIR),$(NEGATIVE)/bench_sites.log,,workload,,$(OTHER_SITES))
	$(call expect,top bench asked for $(OTHER_SITES) sites,$(NEGATIVE)/bench_sites.log,^FAULT sites: $(SIM_SITES) lane sites elaborated$(comma) $(OTHER_SITES) asked for)
	$(call run_gates,$(SIM_RTL_DIR),$(NEGATIVE)/probe_sites.log,$(MEMORY_PROBES),workload,,$(OTHER_SITES))
	$(call expect,activity probes asked for $(OTHER_SITES) sites,$(NEGATIVE)/probe_sites.log,^FAULT sites: the RTL has LANE_SITES = $(SIM_SITES)$(comma) $(OTHER_SITES) asked for)
	mkdir -p $(NEGATIVE)/cases
	cd $(SIM_ROOT) && python3 model/gen_cases.py --sites $(SIM_SITES) --out $(NEGATIVE)/cases overrun_sparse > $(NEGATIVE)/cases/gen_cases.log
	$(call run_gates,$(SIM_RTL_DIR),$(NEGATIVE)/overrun_sparse.log,,overrun_sparse,$(NEGATIVE)/cases)
	$(call expect,overrun pace with sparse rounds,$(NEGATIVE)/overrun_sparse.log,^FAULT cycle .*the engines never held the pre-decoder back)
	$(call run_gates,$(SIM_RTL_DIR),$(NEGATIVE)/reset_phase_other.log,$(PHASE_PROBES),reset_phase,$(OTHER_CASES))
	$(call check_phase,$(NEGATIVE)/reset_phase_other.log)
	$(call expect,reset phase on the cases of $(OTHER_SITES) sites,$(NEGATIVE)/reset_phase_other.log,^RESET_PHASE FAIL$(comma) the last two resets miss)
	@grep -h -E '^(NOT RESET|UNKNOWN)' $(NEGATIVE)/reset_*.log | head -4 || true
	@grep -h -E '^(FAULT sites|PHASE)' $(NEGATIVE)/*.log || true
	@grep -h '^FAIL overall' $(NEGATIVE)/latency_*.rpt || true
	@grep -h -E '^(FAIL chain|CHAIN.*FAIL)' $(NEGATIVE)/scan_*/chains.log $(NEGATIVE)/scan_*/shift.log || true
	@test ! -e $(NEGATIVE)/missed
