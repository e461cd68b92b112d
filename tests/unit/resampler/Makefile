ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/resampler
RTL := $(addprefix $(ROOT)/rtl/,farrow_coefficients.sv farrow_filter.sv resampler_queue.sv resampler_window.sv resampler.sv)
CASES := sweeps stall clear
TAPS := 2 3 4 5 6
GRADES := 117p5 125
period = $(shell sed -n 's/^set ::core_period //p' $(ROOT)/constraints/grade_$(1).tcl)
RUNS := $(words $(foreach grade,$(GRADES),$(foreach taps,$(TAPS),$(CASES))))

.PHONY: test vectors model clean

test: $(foreach t,$(TAPS),$(BUILD)/taps$(t)/Vtb_resampler)
	rm -f $(BUILD)/test.log
	python3 test_model.py | tee -a $(BUILD)/test.log
	cd $(ROOT) && $(foreach grade,$(GRADES),for t in $(TAPS); do for c in $(CASES); do \
		$(BUILD)/taps$$t/Vtb_resampler +period_ns=$(call period,$(grade)) +case=$$c | tee -a $(BUILD)/test.log; done; done;)
	awk '/passed,/ { p += $$1; f += $$3; n++ } END { printf "%d passed, %d failed\n", p, f; exit f != 0 || p == 0 || n != $(RUNS) + 1 }' \
		$(BUILD)/test.log

$(BUILD)/taps%/Vtb_resampler: $(RTL) tb_resampler.sv
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_resampler -GFARROW_TAPS=$* \
		--Mdir $(BUILD)/taps$* -o Vtb_resampler $(RTL) tb_resampler.sv

vectors:
	python3 make_vectors.py

model:
	python3 test_model.py

clean:
	rm -rf $(BUILD)
