# TESTBENCH VECTORS
CASE_NAMES := arrival backpressure config_swap density overrun requant reset_phase reset_ports reset_traffic windows workload
CASE_FILES := $(addprefix tests/cases/,$(addsuffix .hex,$(CASE_NAMES)))
D48_CASE_FILES := $(addprefix tests/cases/cistus48/,$(addsuffix .hex,$(CASE_NAMES)))
CASE_SOURCES := model/gen_cases.py model/cistus.py model/packets.py model/network.py model/union_find.py model/schedule.py

.PHONY: cases d48-cases

cases: $(CASE_FILES) $(D48_CASE_FILES)

$(CASE_FILES) &: $(CASE_SOURCES)
	python3 model/gen_cases.py $(CASE_NAMES)

# The same cases for the derivative cistus48, timed for its round at six lane sites
d48-cases: $(D48_CASE_FILES)

$(D48_CASE_FILES) &: $(CASE_SOURCES)
	python3 model/gen_cases.py --sites 6 --out tests/cases/cistus48 $(CASE_NAMES)

# SUSTAINED ARRIVAL
# Thousands of rounds at the specified interval, far beyond the bench's budget.
SUSTAINED_NAMES := sustained_05 sustained_10 sustained_20 sustained_30 network_05 network_10 network_10_heavy
SUSTAINED_FILES := $(addprefix tests/cases/,$(addsuffix .hex,$(SUSTAINED_NAMES)))

.PHONY: sustained-cases

sustained-cases: $(SUSTAINED_FILES)

$(SUSTAINED_FILES) &: $(CASE_SOURCES)
	python3 model/gen_cases.py $(SUSTAINED_NAMES)

# The derivative cistus48 takes a round every 2,100 cycles (1.5 us). Its
# engines keep up with 3% at that pace, so 4% and 5% streams are added.
D48_SUSTAINED_NAMES := $(SUSTAINED_NAMES) sustained_40 sustained_50
D48_SUSTAINED_FILES := $(addprefix tests/cases/cistus48/,$(addsuffix .hex,$(D48_SUSTAINED_NAMES)))

sustained-cases: $(D48_SUSTAINED_FILES)

$(D48_SUSTAINED_FILES) &: $(CASE_SOURCES)
	python3 model/gen_cases.py --interval 2100 --out tests/cases/cistus48 $(D48_SUSTAINED_NAMES)
