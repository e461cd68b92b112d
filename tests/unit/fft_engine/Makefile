REPOSITORY := $(abspath ../../..)
BUILD := $(REPOSITORY)/build/unit/fft_engine
CASES := $(REPOSITORY)/tests/cases/fft_engine
RTL := $(addprefix $(REPOSITORY)/rtl/,fft_engine.sv fft_sequencer.sv fft_intake.sv fft_butterfly.sv fft_multiplier.sv)
BENCH := fft_test_sram.sv tb_fft_engine.sv

.PHONY: all test butterfly model vectors

all: model butterfly test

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
