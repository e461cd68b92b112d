ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/estimator
THREADS ?= 2

RTL := $(addprefix $(ROOT)/rtl/,estimator.sv estimator_peak_search.sv cordic_vectoring.sv \
       estimator_divider.sv estimator_multiplier.sv)
RTL += $(ROOT)/rtl/clock_gate.sv $(ROOT)/checks/clock_gate_cell.v
CASES := $(ROOT)/tests/cases/estimator/cases.hex

.PHONY: all test bench accuracy cases gating gate-faults

all: test gating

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

# GATED ESTIMATOR BESIDE RELEASE 2.1
REFERENCE_RTL := $(addprefix $(ROOT)/tests/unit/reference_2_1/,estimator_r21.sv estimator_peak_search_r21.sv \
                 cordic_vectoring_r21.sv estimator_divider_r21.sv estimator_multiplier_r21.sv)
GATING := $(BUILD)/gating/Vtb_estimator_gating
ENABLE_TRACE := $(BUILD)/estimator_enable.trace
GATE_FAULTS := low high early

gating: $(GATING)
	$(GATING) +verilator+quiet +cases=$(CASES) +trace=$(ENABLE_TRACE) | tee $(BUILD)/gating.log
	@grep -q '^[0-9]* passed, 0 failed' $(BUILD)/gating.log

$(GATING): $(RTL) $(REFERENCE_RTL) tb_estimator_gating.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module tb_estimator_gating \
	  --Mdir $(BUILD)/gating $^

# Every fault run must end with failures counted and a nonzero exit; a crash counts as not caught.
gate-faults: gating
	@for fault in $(GATE_FAULTS); do \
	  if $(GATING) +verilator+quiet +cases=$(CASES) +fault=$$fault +trace=$(ENABLE_TRACE) \
	       > $(BUILD)/fault_$$fault.log 2>&1; then \
	    echo "estimator gate, fault $$fault: not caught"; exit 1; \
	  fi; \
	  grep -q '^[0-9]* passed, [1-9][0-9]* failed' $(BUILD)/fault_$$fault.log \
	    || { echo "estimator gate, fault $$fault: run did not finish"; exit 1; }; \
	  echo "estimator gate, fault $$fault: caught"; \
	  grep -m 3 '^FAIL' $(BUILD)/fault_$$fault.log; \
	  grep '^[0-9]* cycles' $(BUILD)/fault_$$fault.log; \
	done
