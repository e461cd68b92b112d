ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/estimator
THREADS ?= 2

RTL := $(addprefix $(ROOT)/rtl/,estimator.sv estimator_peak_search.sv cordic_vectoring.sv \
       estimator_divider.sv estimator_multiplier.sv)
CASES := $(ROOT)/tests/cases/estimator/cases.hex

.PHONY: test bench accuracy cases

test: bench accuracy

bench: $(BUILD)/obj/Vestimator_tb
	$(BUILD)/obj/Vestimator_tb +verilator+quiet +cases=$(CASES) | tee $(BUILD)/bench.log
	@grep -q '^[0-9]* passed, 0 failed' $(BUILD)/bench.log

$(BUILD)/obj/Vestimator_tb: $(RTL) estimator_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module estimator_tb \
	  --Mdir $(BUILD)/obj $(RTL) estimator_tb.sv

accuracy:
	python3 test_accuracy.py

cases:
	python3 make_cases.py
