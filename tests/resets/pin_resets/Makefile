ROOT := $(abspath ../../..)
NAME := pin_resets
TOP := tb_$(NAME)
BUILD := $(ROOT)/build/resets/$(NAME)
HERE := $(ROOT)/tests/resets/$(NAME)
COMMON := $(ROOT)/tests/resets/common
CASES := $(ROOT)/tests/cases/$(NAME)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The chip bench's own one-port macro model stands in for the kit's.
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
PAD_MODELS := $(KIT)/sg13g2_io/verilog/sg13g2_io.v
MACRO_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(ROOT)/tb/sram_1p_model.sv
BENCH_FILES := $(addprefix $(ROOT)/,$(shell grep -v '^\s*\(\#\|//\|$$\)' $(HERE)/netlist_files.f))
HARNESS := $(COMMON)/chip_harness.svh $(COMMON)/chip_link.svh
RTL_LIST := $(shell cat $(ROOT)/rtl/files.f)

# Registers start from the run's own random state.
VERILATE := verilator --binary --timing -Wall -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps -j 2 --x-initial unique \
	$(ROOT)/tests/unit/infra/kit_models.vlt +incdir+$(COMMON) --top-module $(TOP) -o tb

# SPEED GRADES
GRADES := 117p5 125
period = $(shell sed -n 's/^set ::core_period //p' $(ROOT)/constraints/grade_$(1).tcl)
SEED ?= 7

# Resets in each source cycle, spread over one period of the other clock. The netlist run keeps the
# bench's own 4 to stay within its time.
OFFSETS ?= 8
START_random := +verilator+rand+reset+2 +verilator+seed+$(SEED) +seed=$(SEED) +offsets=$(OFFSETS)
START_ones := +verilator+rand+reset+1 +seed=$(SEED) +offsets=$(OFFSETS)
STARTS := random ones
RUNS := $(foreach grade,$(GRADES),$(addprefix $(grade)_,$(STARTS)))
RUN_TIMEOUT := 300

.PHONY: test faults clean

$(BUILD)/rtl/tb: $(addprefix $(ROOT)/,$(RTL_LIST)) $(BENCH_FILES) $(HARNESS) $(HERE)/netlist_files.f
	@mkdir -p $(BUILD)
	$(VERILATE) --Mdir $(BUILD)/rtl $(addprefix $(ROOT)/,$(RTL_LIST)) $(MACRO_MODELS) $(CELL_MODELS) $(PAD_MODELS) \
	  $(BENCH_FILES) > $(BUILD)/rtl_build.log 2>&1 || { tail -20 $(BUILD)/rtl_build.log; exit 1; }

# Each grade's run must exit cleanly with its own pass line; a crash, a time-out or a missing line fails it.
test: $(BUILD)/rtl/tb
	@failed=0; for run in $(RUNS); do \
	  grade=$${run%%_*}; start=$${run#*_}; log=$(BUILD)/$$run.log; \
	  case $$grade in 117p5) period=$(call period,117p5);; 125) period=$(call period,125);; esac; \
	  case $$start in random) args="$(START_random)";; ones) args="$(START_ones)";; esac; \
	  begin=$$(date +%s); \
	  (cd $(ROOT) && timeout $(RUN_TIMEOUT) $(BUILD)/rtl/tb +period_ns=$$period $$args +verilator+quiet) > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAIL|reset points|pointers:|enable:|handshake:|[0-9]+ resets)' $$log; \
	  line=$$(grep -E '^$(TOP): [0-9]+ passed, [0-9]+ failed$$' $$log || echo "$(TOP): no pass line"); \
	  if [ $$status -eq 0 ] && echo "$$line" | grep -qE ' [1-9][0-9]* passed, 0 failed$$'; then \
	    echo "$$run: $$line, $$(( $$(date +%s) - begin )) s"; \
	  else \
	    echo "$$run: FAIL, exit $$status, $$line, log $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; test $$failed -eq 0

# FAULTY COPIES
# Each patch applies to a copy of rtl/, and the run must end with failures counted and a nonzero exit.
# A build failure, a crash or a time-out counts as not caught.
FAULTS := $(basename $(notdir $(wildcard $(CASES)/*.patch)))
FAULT_PERIOD := $(call period,117p5)

faults:
	@test -n "$(FAULTS)" || { echo "FAIL: no patches in $(CASES)"; exit 1; }
	@missed=0; for fault in $(FAULTS); do \
	  copy=$(BUILD)/faults/$$fault; log=$$copy/run.log; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(ROOT)/rtl $$copy/rtl; \
	  if ! patch -s -p1 -d $$copy < $(CASES)/$$fault.patch > $$copy/patch.log 2>&1; then \
	    echo "$$fault: patch does not apply"; missed=$$((missed + 1)); continue; fi; \
	  if ! $(VERILATE) --Mdir $$copy/obj $(addprefix $$copy/,$(RTL_LIST)) $(MACRO_MODELS) $(CELL_MODELS) \
	      $(PAD_MODELS) $(BENCH_FILES) > $$copy/build.log 2>&1; then \
	    echo "$$fault: build failed, see $$copy/build.log"; missed=$$((missed + 1)); continue; fi; \
	  (cd $(ROOT) && timeout $(RUN_TIMEOUT) $$copy/obj/tb +period_ns=$(FAULT_PERIOD) $(START_random) +verilator+quiet) \
	    > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "$$fault: not caught"; missed=$$((missed + 1)); \
	  elif grep -q "FAIL watchdog" $$log || ! grep -qE '^$(TOP): [0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
	    echo "$$fault: run did not finish (exit $$status), log $$log"; missed=$$((missed + 1)); \
	  else \
	    echo "$$fault: caught, $$(grep -E '^$(TOP): [0-9]+ passed' $$log)"; \
	    echo "  first: $$(grep -m 1 '^FAIL' $$log)"; \
	    pins=$$(grep '^FAIL' $$log | grep -v -m 1 -e 'set at the end of rst_n' -e 'capture not idle'); \
	    echo "  at the pins: $${pins:-none}"; \
	  fi; \
	done; test $$missed -eq 0

clean:
	rm -rf $(BUILD)
