ROOT := $(abspath ../../..)
NAME := adc_clock_stop
TOP := tb_$(NAME)
BUILD := $(ROOT)/build/resets/$(NAME)
HERE := $(ROOT)/tests/resets/$(NAME)
COMMON := $(ROOT)/tests/resets/common
CASES := $(ROOT)/tests/cases/$(NAME)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The bench's own one-port macro model stands in for the kit's, as in the chip bench.
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
PAD_MODELS := $(KIT)/sg13g2_io/verilog/sg13g2_io.v
MACRO_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_FILES := $(addprefix $(ROOT)/,$(shell grep -v '^\s*\(\#\|//\|$$\)' $(HERE)/netlist_files.f))
HARNESS := $(COMMON)/chip_harness.svh $(COMMON)/chip_link.svh
CHIP_RTL := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/files.f))

# Registers start from the run's own state: +verilator+rand+reset+2 draws them, +1 sets every bit.
VERILATE := verilator --binary --timing -Wall -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps -j 2 --x-initial unique \
	$(ROOT)/tests/unit/infra/kit_models.vlt +incdir+$(COMMON) --top-module $(TOP) -o tb

# SPEED GRADES AND START STATES
GRADES := 117p5 125
period = $(shell sed -n 's/^set ::core_period //p' $(ROOT)/constraints/grade_$(1).tcl)
SEEDS ?= 1 2 3 4
random_start = +verilator+rand+reset+2 +verilator+seed+$(1) +seed=$(1)
ONES_START := +verilator+rand+reset+1 +seed=1 +adc_start_high
RUNS := $(foreach grade,$(GRADES),$(addprefix $(grade)_random,$(SEEDS)) $(grade)_ones)

.PHONY: test faults clean

$(BUILD)/rtl/tb: $(CHIP_RTL) $(BENCH_FILES) $(HARNESS) $(HERE)/netlist_files.f
	@mkdir -p $(BUILD)
	@echo "building $(TOP) in $(BUILD)/rtl"
	@$(VERILATE) --Mdir $(BUILD)/rtl $(CHIP_RTL) $(MACRO_MODELS) $(CELL_MODELS) $(PAD_MODELS) \
	  $(ROOT)/tb/sram_1p_model.sv $(BENCH_FILES) > $(BUILD)/rtl_build.log 2>&1 \
	  || { tail -20 $(BUILD)/rtl_build.log; exit 1; }

# Each run must exit cleanly with its own pass line; a crash or a missing line fails it.
test: $(BUILD)/rtl/tb
	@failed=0; for run in $(RUNS); do \
	  grade=$${run%%_*}; start=$${run#*_}; log=$(BUILD)/$$run.log; \
	  case $$grade in 117p5) period=$(call period,117p5);; 125) period=$(call period,125);; esac; \
	  case $$start in ones) args="$(ONES_START)";; *) args="$(call random_start,$${start#random})";; esac; \
	  begin=$$(date +%s); \
	  (cd $(ROOT) && timeout 300 $(BUILD)/rtl/tb +period_ns=$$period $$args) > $$log 2>&1; status=$$?; \
	  grep -E '^FAIL' $$log | head -5; \
	  if [ $$status -eq 0 ] && grep -qE '^$(TOP): [1-9][0-9]* passed, 0 failed$$' $$log; then \
	    echo "$$run: $$(grep '^$(TOP): [0-9]* passed' $$log), $$(( $$(date +%s) - begin )) s"; \
	  else \
	    echo "$$run: FAIL, exit $$status, $$(grep '^$(TOP): [0-9]* passed' $$log || echo 'no pass line'), log $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; test $$failed -eq 0

# FAULTY COPIES
# Each patch applies to a copy of rtl/; the run must end with failures counted and a nonzero exit.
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
	  if ! $(VERILATE) --Mdir $$copy/obj -y $$copy/rtl $(addprefix $$copy/,$(shell cat $(ROOT)/rtl/files.f)) \
	      $(MACRO_MODELS) $(CELL_MODELS) $(PAD_MODELS) $(ROOT)/tb/sram_1p_model.sv $(BENCH_FILES) \
	      > $$copy/build.log 2>&1; then \
	    echo "$$fault: build failed, see $$copy/build.log"; missed=$$((missed + 1)); continue; fi; \
	  (cd $(ROOT) && timeout 300 $$copy/obj/tb +period_ns=$(FAULT_PERIOD) $(call random_start,1)) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "$$fault: not caught"; missed=$$((missed + 1)); \
	  elif grep -q "FAIL watchdog" $$log || ! grep -qE '^$(TOP): [0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
	    echo "$$fault: run did not finish (exit $$status), log $$log"; missed=$$((missed + 1)); \
	  else \
	    echo "$$fault: caught, $$(grep -E '^$(TOP): [0-9]+ passed' $$log), first $$(grep -m 1 '^FAIL' $$log)"; \
	  fi; \
	done; test $$missed -eq 0

clean:
	rm -rf $(BUILD)
