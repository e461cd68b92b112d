ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/host_link
RTL := $(addprefix $(ROOT)/rtl/,host_link.sv host_receiver.sv host_registers.sv host_transmitter.sv)
CASES := $(addprefix $(ROOT)/tests/cases/host_link/,records.mem session_in.mem session_out.mem)

.PHONY: test lint vectors clean

test: lint $(BUILD)/Vtb_host_link
	cd $(ROOT) && $(BUILD)/Vtb_host_link | tee $(BUILD)/test.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/test.log

lint:
	verilator --lint-only -Wall --top-module host_link $(RTL)

$(BUILD)/Vtb_host_link: $(RTL) tb_host_link.sv $(CASES)
	verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal --top-module tb_host_link \
		--Mdir $(BUILD) -o Vtb_host_link $(RTL) tb_host_link.sv

vectors:
	python3 make_vectors.py

clean:
	rm -rf $(BUILD)
