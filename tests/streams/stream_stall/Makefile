ROOT := $(abspath ../../..)
NAME := stream_stall
TOP := tb_$(NAME)
BUILD := $(ROOT)/build/streams/$(NAME)
HERE := $(ROOT)/tests/streams/$(NAME)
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

# Registers start from the run's own seed, drawn by +verilator+rand+reset+2.
VERILATE := verilator --binary --timing -Wall -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps -j 2 --x-initial unique \
	--x-assign unique $(ROOT)/tests/unit/infra/kit_models.vlt +incdir+$(COMMON) --top-module $(TOP) -o tb

# SPEED GRADES
GRADES := 117p5 125
period = $(shell sed -n 's/^set ::core_period //p' $(ROOT)/constraints/grade_$(1).tcl)
SEED_117p5 ?= 5
SEED_125 ?= 6
RUN_TIMEOUT := 600

.PHONY: test faults cases clean

$(BUILD)/rtl/tb: $(addprefix $(ROOT)/,$(RTL_LIST)) $(BENCH_FILES) $(HARNESS) $(HERE)/netlist_files.f
	@mkdir -p $(BUILD)
	@echo "building $(TOP) in $(BUILD)/rtl"
	@$(VERILATE) --Mdir $(BUILD)/rtl $(addprefix $(ROOT)/,$(RTL_LIST)) $(MACRO_MODELS) $(CELL_MODELS) $(PAD_MODELS) \
	  $(BENCH_FILES) > $(BUILD)/rtl_build.log 2>&1 || { tail -20 $(BUILD)/rtl_build.log; exit 1; }

# Each run must exit cleanly with its own pass line; a crash, a time-out, a missing line or a missing case
# file fails it. The case files are read from the repository root.
test: $(BUILD)/rtl/tb
	@failed=0; for grade in $(GRADES); do \
	  case $$grade in 117p5) period=$(call period,117p5); seed=$(SEED_117p5);; \
	    125) period=$(call period,125); seed=$(SEED_125);; esac; \
	  log=$(BUILD)/$$grade.log; begin=$$(date +%s); \
	  (cd $(ROOT) && timeout $(RUN_TIMEOUT) $(BUILD)/rtl/tb +period_ns=$$period +verilator+rand+reset+2 \
	    +verilator+seed+$$seed) > $$log 2>&1; \
	  status=$$?; elapsed=$$(( $$(date +%s) - begin )); \
	  grep -E '^FAIL|readmem file not found' $$log | head -20; \
	  grep -E '^$(TOP): case ' $$log; \
	  if [ $$status -eq 0 ] && grep -qE '^$(TOP): [1-9][0-9]* passed, 0 failed$$' $$log \
	      && ! grep -q 'readmem file not found' $$log; then \
	    echo "$$grade, seed $$seed: $$(grep -E '^$(TOP): [0-9]+ passed' $$log), $$elapsed s"; \
	  else \
	    echo "$$grade, seed $$seed: FAIL, exit $$status, $$(grep -E '^$(TOP): [0-9]+ passed' $$log || echo 'no pass line'), $$elapsed s, log $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; test $$failed -eq 0

# FAULTY COPIES
# Each patch undoes one part of the mend on a copy of rtl/; the run must end with failures counted and a
# nonzero exit. A build failure, a crash or a time-out counts as not caught.
FAULTS := $(basename $(notdir $(wildcard $(CASES)/*.patch)))
FAULT_PERIOD := $(call period,125)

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
	  (cd $(ROOT) && timeout $(RUN_TIMEOUT) $$copy/obj/tb +period_ns=$(FAULT_PERIOD) +verilator+rand+reset+2 \
	    +verilator+seed+$(SEED_125)) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "$$fault: not caught"; missed=$$((missed + 1)); \
	  elif ! grep -qE '^$(TOP): [0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
	    echo "$$fault: run did not finish (exit $$status), log $$log"; missed=$$((missed + 1)); \
	  else \
	    echo "$$fault: caught, $$(grep -E '^$(TOP): [0-9]+ passed' $$log), first $$(grep -m 1 '^FAIL' $$log)"; \
	  fi; \
	done; test $$missed -eq 0

# The expected records at the case threshold, from the reference models
cases:
	python3 $(CASES)/make_records.py

clean:
	rm -rf $(BUILD)
