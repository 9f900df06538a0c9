# TESTBENCH VECTORS
CASE_NAMES := arrival backpressure config_swap density overrun requant reset_phase reset_traffic windows workload
CASE_FILES := $(addprefix tests/cases/,$(addsuffix .hex,$(CASE_NAMES)))
CASE_SOURCES := model/gen_cases.py model/cistus.py model/packets.py model/network.py model/union_find.py

.PHONY: cases

cases: $(CASE_FILES)

$(CASE_FILES) &: $(CASE_SOURCES)
	python3 model/gen_cases.py $(CASE_NAMES)
