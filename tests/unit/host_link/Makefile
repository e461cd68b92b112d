ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/host_link
RTL := $(addprefix $(ROOT)/rtl/,host_link.sv host_receiver.sv host_registers.sv host_transmitter.sv clock_gate.sv)
CELL_MODELS := $(ROOT)/checks/clock_gate_cell.v
CASES := $(addprefix $(ROOT)/tests/cases/host_link/,records.mem session_in.mem session_out.mem)

.PHONY: test lint gating gate-faults vectors clean

test: lint gating $(BUILD)/Vtb_host_link
	cd $(ROOT) && $(BUILD)/Vtb_host_link | tee $(BUILD)/test.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/test.log

lint:
	verilator --lint-only -Wall --top-module host_link $(RTL) $(CELL_MODELS) $(ROOT)/tests/unit/host_link/cell_model.vlt

$(BUILD)/Vtb_host_link: $(RTL) tb_host_link.sv $(CASES)
	verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal --top-module tb_host_link \
		--Mdir $(BUILD) -o Vtb_host_link $(RTL) $(CELL_MODELS) tb_host_link.sv

# GATED HOST LINK BESIDE RELEASE 2.1
REFERENCE_RTL := $(addprefix $(ROOT)/tests/unit/reference_2_1/,host_link_r21.sv host_receiver_r21.sv \
  host_registers_r21.sv host_transmitter_r21.sv)
GATING := $(BUILD)/gating/Vtb_host_registers_gating
GATING_RUN := cd $(ROOT) && $(GATING) +trace=$(BUILD)/configuration_enable.trace +verilator+seed+51
GATE_FAULTS := low high early

$(GATING): $(RTL) $(CELL_MODELS) $(REFERENCE_RTL) tb_host_registers_gating.sv $(CASES)
	@mkdir -p $(BUILD)
	verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal --top-module tb_host_registers_gating \
		--Mdir $(BUILD)/gating -o Vtb_host_registers_gating $(RTL) $(CELL_MODELS) $(REFERENCE_RTL) \
		tb_host_registers_gating.sv > $(BUILD)/gating.build.log 2>&1 || (cat $(BUILD)/gating.build.log; false)

gating: $(GATING)
	($(GATING_RUN)) | tee $(BUILD)/gating.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/gating.log

# The early shut replays the enable trace of the passing run, so both use one seed. A fault
# run counts as caught only when it ends with failed checks counted and a nonzero exit.
gate-faults: gating
	@for fault in $(GATE_FAULTS); do \
	  if ($(GATING_RUN) +fault=$$fault) > $(BUILD)/gate_fault_$$fault.log 2>&1; then \
	    echo "configuration gate, fault $$fault: not caught"; exit 1; \
	  fi; \
	  grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(BUILD)/gate_fault_$$fault.log \
	    || { echo "configuration gate, fault $$fault: run did not finish"; cat $(BUILD)/gate_fault_$$fault.log; exit 1; }; \
	  echo "configuration gate, fault $$fault: caught"; \
	  grep -m 3 '^FAIL' $(BUILD)/gate_fault_$$fault.log; \
	  grep '^misses' $(BUILD)/gate_fault_$$fault.log; \
	done

vectors:
	python3 make_vectors.py

clean:
	rm -rf $(BUILD)
