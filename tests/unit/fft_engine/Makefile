REPOSITORY := $(abspath ../../..)
BUILD := $(REPOSITORY)/build/unit/fft_engine
CASES := $(REPOSITORY)/tests/cases/fft_engine
RTL := $(addprefix $(REPOSITORY)/rtl/,fft_engine.sv fft_sequencer.sv fft_intake.sv fft_butterfly.sv fft_multiplier.sv)
RTL += $(REPOSITORY)/rtl/clock_gate.sv $(REPOSITORY)/checks/clock_gate_cell.v
BENCH := fft_test_sram.sv tb_fft_engine.sv

.PHONY: all test butterfly model vectors gating gate-faults

all: model butterfly test gating

test: $(BUILD)/obj/Vtb_fft_engine
	cd $(CASES) && $(BUILD)/obj/Vtb_fft_engine | tee $(BUILD)/run.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/run.log

butterfly: $(BUILD)/butterfly/Vtb_fft_butterfly
	cd $(CASES) && $(BUILD)/butterfly/Vtb_fft_butterfly | tee $(BUILD)/butterfly.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/butterfly.log

$(BUILD)/obj/Vtb_fft_engine: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_fft_engine -Mdir $(BUILD)/obj $(RTL) $(BENCH)

$(BUILD)/butterfly/Vtb_fft_butterfly: $(REPOSITORY)/rtl/fft_butterfly.sv $(REPOSITORY)/rtl/fft_multiplier.sv tb_fft_butterfly.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_fft_butterfly -Mdir $(BUILD)/butterfly $^

model:
	cd $(REPOSITORY) && python3 tests/unit/fft_engine/test_model.py

vectors:
	python3 $(CASES)/generate.py

# GATED ENGINE BESIDE RELEASE 2.1
REFERENCE_RTL := $(addprefix $(REPOSITORY)/tests/unit/reference_2_1/,fft_engine_r21.sv fft_sequencer_r21.sv \
                 fft_intake_r21.sv fft_butterfly_r21.sv fft_multiplier_r21.sv)
GATING := $(BUILD)/gating/Vtb_fft_gating
ENABLE_TRACE := $(BUILD)/butterfly_enable.trace
GATE_FAULTS := low high early

gating: $(GATING)
	cd $(CASES) && $(GATING) +trace=$(ENABLE_TRACE) | tee $(BUILD)/gating.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/gating.log

$(GATING): $(RTL) $(REFERENCE_RTL) fft_test_sram.sv tb_fft_gating.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_fft_gating -Mdir $(BUILD)/gating $^

# Every fault run must end with failures counted and a nonzero exit; a crash counts as not caught.
gate-faults: gating
	@for fault in $(GATE_FAULTS); do \
	  if (cd $(CASES) && $(GATING) +fault=$$fault +trace=$(ENABLE_TRACE) > $(BUILD)/fault_$$fault.log 2>&1); then \
	    echo "butterfly gate, fault $$fault: not caught"; exit 1; \
	  fi; \
	  grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(BUILD)/fault_$$fault.log \
	    || { echo "butterfly gate, fault $$fault: run did not finish"; exit 1; }; \
	  echo "butterfly gate, fault $$fault: caught"; \
	  grep -m 3 "^FAIL" $(BUILD)/fault_$$fault.log; \
	  grep "^[0-9]* cycles" $(BUILD)/fault_$$fault.log; \
	done
