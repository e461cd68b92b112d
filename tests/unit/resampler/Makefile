ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/resampler
RTL := $(addprefix $(ROOT)/rtl/,farrow_coefficients.sv clock_gate.sv farrow_filter.sv resampler_queue.sv resampler_window.sv \
  resampler.sv)
CELL_MODELS := $(ROOT)/checks/clock_gate_cell.v
CASES := sweeps stall clear
TAPS := 2 3 4 5 6
GRADES := 117p5 125
period = $(shell sed -n 's/^set ::core_period //p' $(ROOT)/constraints/grade_$(1).tcl)
RUNS := $(words $(foreach grade,$(GRADES),$(foreach taps,$(TAPS),$(CASES))))

.PHONY: test gating gate-faults vectors model clean

test: gating $(foreach t,$(TAPS),$(BUILD)/taps$(t)/Vtb_resampler)
	rm -f $(BUILD)/test.log
	python3 test_model.py | tee -a $(BUILD)/test.log
	cd $(ROOT) && $(foreach grade,$(GRADES),for t in $(TAPS); do for c in $(CASES); do \
		$(BUILD)/taps$$t/Vtb_resampler +period_ns=$(call period,$(grade)) +case=$$c | tee -a $(BUILD)/test.log; done; done;)
	awk '/passed,/ { p += $$1; f += $$3; n++ } END { printf "%d passed, %d failed\n", p, f; exit f != 0 || p == 0 || n != $(RUNS) + 1 }' \
		$(BUILD)/test.log

$(BUILD)/taps%/Vtb_resampler: $(RTL) $(CELL_MODELS) tb_resampler.sv
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_resampler -GFARROW_TAPS=$* \
		--Mdir $(BUILD)/taps$* -o Vtb_resampler $(RTL) $(CELL_MODELS) tb_resampler.sv

# STAGE AND SLOT GATES BESIDE RELEASE 2.1
# At the chip's tap count. Enables 0 to 11 are the filter's stage_valid bits, 12 to 18 the
# window's, 19 the window's line_advance and 20 to 23 the slot gates' slot_clock_enable.
GATING_TAPS := 5
GATING_ENABLES := $(shell seq 0 23)
REFERENCE_RTL := $(addprefix $(ROOT)/tests/unit/reference_2_1/,farrow_coefficients_r21.sv farrow_filter_r21.sv resampler_queue_r21.sv \
  resampler_window_r21.sv resampler_r21.sv)
GATING := $(BUILD)/gating/Vtb_resampler_gating
GATE_FAULTS := low high early

$(GATING): $(RTL) $(CELL_MODELS) $(REFERENCE_RTL) tb_resampler_gating.sv
	@mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_resampler_gating -GFARROW_TAPS=$(GATING_TAPS) \
		--Mdir $(BUILD)/gating -o Vtb_resampler_gating $(RTL) $(CELL_MODELS) $(REFERENCE_RTL) tb_resampler_gating.sv \
		> $(BUILD)/gating.build.log 2>&1 || (cat $(BUILD)/gating.build.log; false)

gating: $(GATING)
	rm -f $(BUILD)/gating.log
	cd $(ROOT) && for c in $(CASES); do \
		$(GATING) +case=$$c +trace=$(BUILD)/enables_$$c.trace +verilator+seed+61 | tee -a $(BUILD)/gating.log; done
	awk '/passed,/ { p += $$1; f += $$3; n++ } END { printf "%d passed, %d failed\n", p, f; exit f != 0 || n != $(words $(CASES)) }' \
		$(BUILD)/gating.log

# Every enable is forced low, high and shut one cycle early on the case with clears and resets.
# The early shut replays the enables of the passing run, so both use one seed. A fault run counts
# as caught only when it ends with failed checks counted and a nonzero exit.
gate-faults: gating
	@missed=0; for enable in $(GATING_ENABLES); do for fault in $(GATE_FAULTS); do \
	  log=$(BUILD)/gate_fault_$${enable}_$$fault.log; \
	  if (cd $(ROOT) && $(GATING) +case=clear +trace=$(BUILD)/enables_clear.trace +verilator+seed+61 \
	      +fault=$$fault +enable=$$enable) > $$log 2>&1; then \
	    echo "enable $$enable, fault $$fault: not caught"; missed=1; \
	  elif ! grep -q '^[0-9]* passed, [1-9][0-9]* failed' $$log; then \
	    echo "enable $$enable, fault $$fault: run did not finish"; missed=1; \
	  else \
	    echo "enable $$enable, fault $$fault: caught, $$(grep -m 1 '^FAIL' $$log)"; \
	    echo "  $$(grep '^misses' $$log)"; \
	  fi; \
	done; done; exit $$missed

vectors:
	python3 make_vectors.py

model:
	python3 test_model.py

clean:
	rm -rf $(BUILD)
