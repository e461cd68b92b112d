ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/infra
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HERE := $(ROOT)/tests/unit/infra

CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
PAD_MODELS := $(KIT)/sg13g2_io/verilog/sg13g2_io.v
MACRO_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
FAULTY_MODELS := $(BUILD)/faulty/faulty_1p_behavioral.v $(BUILD)/faulty/faulty_2p_behavioral.v

VERILATE := verilator --binary --timing -Wall -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps -j 2 $(HERE)/kit_models.vlt

TAP_RTL := $(addprefix $(ROOT)/rtl/,revision_id.sv jtag_tap.sv sync_2ff.sv)
CLOCK_RTL := $(addprefix $(ROOT)/rtl/,clock_reset.sv reset_sync.sv clock_gate.sv clock_mux.sv)
BIST_RTL := $(addprefix $(ROOT)/rtl/,mbist.sv mbist_compare.sv sync_2ff.sv sram_1p_512x32.sv sram_2p_256x32.sv clock_mux.sv \
  clock_gate.sv)
CHIP_RTL := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/files.f))
OWN_RTL := sram_1p_512x32 sram_2p_256x32 clock_gate clock_mux sync_2ff reset_sync clock_reset revision_id jtag_tap \
	mbist mbist_compare callanish_core callanish_chip

# SPEED GRADES
# The benches whose result depends on the core clock against adc_clk run at each grade's period.
GRADES := 117p5 125
period = $(shell sed -n 's/^set ::core_period //p' $(ROOT)/constraints/grade_$(1).tcl)
LOGS := $(words lint tap mbist mbist_fault_twiddle mbist_fault_capture mbist_gating $(addprefix clocks_,$(GRADES)) \
  $(addprefix chip_,$(GRADES)))

FAULT_1P := tb_mbist.u_twiddle.u_sram.i_SRAM_1P_behavioral_bm_bist
FAULT_2P := tb_mbist.u_capture.u_sram.i_SRAM_2P_behavioral_bm_bist

.PHONY: test lint clean gating gate-faults

test: $(BUILD)/tap/tb $(BUILD)/clocks/tb $(BUILD)/mbist/tb $(BUILD)/mbist_faulty/tb $(BUILD)/gating/tb $(BUILD)/chip/tb
	@rm -f $(BUILD)/*.log
	@$(MAKE) --no-print-directory lint > $(BUILD)/lint.log 2>&1 \
	  && echo "lint: 1 passed, 0 failed" >> $(BUILD)/lint.log || echo "lint: 0 passed, 1 failed" >> $(BUILD)/lint.log
	@tail -1 $(BUILD)/lint.log
	@$(BUILD)/tap/tb | tee $(BUILD)/tap.log | grep -E 'FAIL|passed'
	@$(foreach grade,$(GRADES),$(BUILD)/clocks/tb +period_ns=$(call period,$(grade)) | tee $(BUILD)/clocks_$(grade).log \
	  | grep -E 'FAIL|passed|release';)
	@$(BUILD)/mbist/tb | tee $(BUILD)/mbist.log | grep -E 'FAIL|passed|BIST run'
	@$(BUILD)/mbist_faulty/tb +memory_fault=$(FAULT_1P) +expect_fail=11 | tee $(BUILD)/mbist_fault_twiddle.log | grep -E 'FAIL|passed'
	@$(BUILD)/mbist_faulty/tb +memory_fault=$(FAULT_2P) +expect_fail=0 | tee $(BUILD)/mbist_fault_capture.log | grep -E 'FAIL|passed'
	@$(GATING_RUN) | tee $(BUILD)/mbist_gating.log | grep -E '^FAIL|passed'
	@$(foreach grade,$(GRADES),$(BUILD)/chip/tb +period_ns=$(call period,$(grade)) | tee $(BUILD)/chip_$(grade).log \
	  | grep -E 'FAIL|passed|BIST done';)
	@cat $(BUILD)/*.log | sed -n 's/^[a-z_]*: \([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' \
	  | awk '{p += $$1; f += $$2; n++} END {if (n != $(LOGS)) f++; print p " passed, " f " failed"; exit (f != 0)}'

# The whole chip with every unit present. Warnings in other units' files are reported, not fatal.
lint:
	verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps --top-module callanish_chip \
	  $(HERE)/kit_models.vlt $(CHIP_RTL) $(MACRO_MODELS) $(SRAM_MODELS) $(CELL_MODELS) $(PAD_MODELS) \
	  > $(BUILD)/lint.txt 2>&1; status=$$?; cat $(BUILD)/lint.txt | grep -E '^%' ; \
	  test $$status -eq 0 && ! grep -q '^%Error' $(BUILD)/lint.txt \
	  && ! grep -E '^%Warning' $(BUILD)/lint.txt | grep -qE 'rtl/($(shell echo $(OWN_RTL) | tr ' ' '|'))\.sv'

$(BUILD)/tap/tb: $(TAP_RTL) tb_jtag_tap.sv
	$(VERILATE) --top-module tb_jtag_tap --Mdir $(BUILD)/tap -o tb $(CELL_MODELS) $(TAP_RTL) tb_jtag_tap.sv

$(BUILD)/clocks/tb: $(CLOCK_RTL) tb_clock_reset.sv
	$(VERILATE) --top-module tb_clock_reset --Mdir $(BUILD)/clocks -o tb $(CLOCK_RTL) $(CELL_MODELS) \
	  tb_clock_reset.sv

$(BUILD)/mbist/tb: $(BIST_RTL) tb_mbist.sv
	$(VERILATE) --top-module tb_mbist --Mdir $(BUILD)/mbist -o tb $(BIST_RTL) $(MACRO_MODELS) $(SRAM_MODELS) \
	  $(CELL_MODELS) tb_mbist.sv

# Test-only copies of the behavioural models with one stuck bit, made here and never kept in the tree.
$(FAULTY_MODELS): make_faulty_models.py
	python3 make_faulty_models.py $(BUILD)/faulty

$(BUILD)/mbist_faulty/tb: $(BIST_RTL) tb_mbist.sv $(FAULTY_MODELS)
	$(VERILATE) --top-module tb_mbist --Mdir $(BUILD)/mbist_faulty -o tb $(BIST_RTL) $(MACRO_MODELS) \
	  $(FAULTY_MODELS) $(CELL_MODELS) tb_mbist.sv

$(BUILD)/chip/tb: $(CHIP_RTL) tb_chip.sv
	$(VERILATE) --top-module tb_chip --Mdir $(BUILD)/chip -o tb $(CHIP_RTL) $(MACRO_MODELS) $(SRAM_MODELS) \
	  $(CELL_MODELS) $(PAD_MODELS) tb_chip.sv

# GATED MBIST AND WRAPPERS BESIDE RELEASE 2.1
# The gating cell's model comes before the kit's cells, whose own model of it is then dropped as a
# duplicate. One memory has a stuck read bit in both copies, so that one pass bit falls.
GATING_RTL := $(ROOT)/checks/clock_gate_cell.v $(addprefix $(ROOT)/rtl/,mbist.sv mbist_compare.sv sync_2ff.sv \
	sram_1p_512x32.sv sram_2p_256x32.sv clock_mux.sv clock_gate.sv)
REFERENCE_RTL := $(addprefix $(ROOT)/tests/unit/reference_2_1/,mbist_r21.sv mbist_compare_r21.sv sync_2ff_r21.sv \
	sram_1p_512x32_r21.sv sram_2p_256x32_r21.sv clock_mux_r21.sv)
ENABLE_TRACE := $(BUILD)/gating/enable.trace
GATING_RUN := $(BUILD)/gating/tb +stuck_memory=u_window +trace=$(ENABLE_TRACE)
GATES := sequencer collar read_load address write_data port_a_collar port_a_read_load port_a_input port_b_collar \
	port_b_read_load port_b_address
FAULT_RUNS := $(foreach gate,$(GATES),$(addprefix $(gate):,low high early)) address_load:low expected_pass:low

$(BUILD)/gating/tb: $(GATING_RTL) $(REFERENCE_RTL) sram_stuck_models.sv tb_mbist_gating.sv
	@mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-MODDUP -DFUNCTIONAL --timescale 1ns/1ps $(HERE)/kit_models.vlt \
	  --top-module tb_mbist_gating --Mdir $(BUILD)/gating -o tb $(GATING_RTL) $(REFERENCE_RTL) \
	  sram_stuck_models.sv $(SRAM_MODELS) $(CELL_MODELS) tb_mbist_gating.sv

gating: $(BUILD)/gating/tb
	@$(GATING_RUN) | tee $(BUILD)/mbist_gating.log | grep -E '^FAIL|passed'
	@grep -q "^mbist_gating: [0-9]* passed, 0 failed$$" $(BUILD)/mbist_gating.log

# Every fault run must end with failures counted and a nonzero exit; a crash or a time-out counts as
# not caught.
gate-faults: gating
	@mkdir -p $(BUILD)/gate_faults
	@missed=0; for run in $(FAULT_RUNS); do \
	  gate=$${run%%:*}; fault=$${run##*:}; log=$(BUILD)/gate_faults/$${gate}_$$fault.log; \
	  if $(GATING_RUN) +gate=$$gate +fault=$$fault > $$log 2>&1; then \
	    echo "$$gate, $$fault: not caught"; missed=$$((missed + 1)); \
	  elif grep -q "FAIL time-out" $$log || ! grep -q "^mbist_gating: [0-9]* passed, [1-9][0-9]* failed$$" $$log; then \
	    echo "$$gate, $$fault: run did not finish"; missed=$$((missed + 1)); \
	  else \
	    echo "$$gate, $$fault: caught, $$(grep -m 1 '^FAIL' $$log)"; \
	  fi; \
	done; test $$missed -eq 0

clean:
	rm -rf $(BUILD)
