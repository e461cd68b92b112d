ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/capture
CASES := $(ROOT)/tests/cases/capture
VERILATOR ?= verilator
VFLAGS := --binary --timing --assert -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
  -DFUNCTIONAL --timescale 1ns/1ps $(ROOT)/tests/unit/infra/kit_models.vlt
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# SPEED GRADES
# The benches whose result depends on the core clock against adc_clk run at each grade's period.
GRADES := 117p5 125
period = $(shell sed -n 's/^set ::core_period //p' $(ROOT)/constraints/grade_$(1).tcl)

DETECTOR_RTL := $(ROOT)/rtl/marker_detector.sv $(ROOT)/rtl/marker_divider.sv $(ROOT)/rtl/clock_gate.sv \
  $(ROOT)/checks/clock_gate_cell.v
# The reset synchronizer's bypass is a kit multiplexer
CAPTURE_RTL := $(ROOT)/rtl/adc_capture.sv $(ROOT)/rtl/capture_reader.sv $(ROOT)/rtl/reset_sync.sv \
  $(KIT)/sg13g2_stdcell.v $(KIT)/sg13g2_udp.v

.PHONY: all test marker capture capture_random front_end gating gate-faults resets reset-faults cases clean
.PHONY: $(foreach run,capture capture_random front_end resets,$(addprefix $(run)-,$(GRADES)))

all: test

test: marker capture capture_random front_end gating resets

cases:
	python3 $(CASES)/generate.py

$(BUILD)/marker/Vtb_marker_detector: tb_marker_detector.sv $(DETECTOR_RTL)
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/marker --top-module tb_marker_detector -o Vtb_marker_detector $^ > $(BUILD)/marker.build.log 2>&1 || (cat $(BUILD)/marker.build.log; false)

marker: $(BUILD)/marker/Vtb_marker_detector
	$< +cases=$(CASES)/marker_cases.hex +verilator+seed+11 | tee $(BUILD)/marker.log
	@grep -q '^[0-9]* passed, 0 failed' $(BUILD)/marker.log

# The rtl synchronizer, then a test model whose first flop resolves late at random when its input has just changed
$(BUILD)/capture/Vtb_capture: tb_capture.sv test_sram_2p.sv $(CAPTURE_RTL) $(DETECTOR_RTL) $(ROOT)/rtl/sync_2ff.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/capture --top-module tb_capture -o Vtb_capture $^ > $(BUILD)/capture.build.log 2>&1 || (cat $(BUILD)/capture.build.log; false)

$(BUILD)/capture_random/Vtb_capture: tb_capture.sv test_sram_2p.sv $(CAPTURE_RTL) $(DETECTOR_RTL) sync_2ff_random.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/capture_random --top-module tb_capture -o Vtb_capture $^ > $(BUILD)/capture_random.build.log 2>&1 || (cat $(BUILD)/capture_random.build.log; false)

capture: $(addprefix capture-,$(GRADES))

$(addprefix capture-,$(GRADES)): capture-%: $(BUILD)/capture/Vtb_capture
	$< +period_ns=$(call period,$*) +verilator+seed+21 | tee $(BUILD)/capture_$*.log
	@grep -q '^[0-9]* passed, 0 failed' $(BUILD)/capture_$*.log

capture_random: $(addprefix capture_random-,$(GRADES))

$(addprefix capture_random-,$(GRADES)): capture_random-%: $(BUILD)/capture_random/Vtb_capture
	$< +period_ns=$(call period,$*) +verilator+seed+22 | tee $(BUILD)/capture_random_$*.log
	@grep -q '^[0-9]* passed, 0 failed' $(BUILD)/capture_random_$*.log

$(BUILD)/front_end/Vtb_front_end: tb_front_end.sv test_sram_2p.sv $(CAPTURE_RTL) $(DETECTOR_RTL) $(ROOT)/rtl/sync_2ff.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/front_end --top-module tb_front_end -o Vtb_front_end $^ > $(BUILD)/front_end.build.log 2>&1 || (cat $(BUILD)/front_end.build.log; false)

front_end: $(addprefix front_end-,$(GRADES))

$(addprefix front_end-,$(GRADES)): front_end-%: $(BUILD)/front_end/Vtb_front_end
	$< +period_ns=$(call period,$*) +case=$(CASES)/front_end_case.hex +verilator+seed+31 | tee $(BUILD)/front_end_$*.log
	@grep -q '^[0-9]* passed, 0 failed' $(BUILD)/front_end_$*.log

# GATED DETECTOR BESIDE RELEASE 2.1
REFERENCE_RTL := $(addprefix $(ROOT)/tests/unit/reference_2_1/,marker_detector_r21.sv marker_divider_r21.sv)
GATING := $(BUILD)/gating/Vtb_marker_gating
GATING_RUN := $(GATING) +cases=$(CASES)/marker_cases.hex +trace=$(BUILD)/divider_enable.trace +verilator+seed+41
GATE_FAULTS := low high early

$(GATING): tb_marker_gating.sv $(DETECTOR_RTL) $(REFERENCE_RTL)
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/gating --top-module tb_marker_gating -o Vtb_marker_gating $^ > $(BUILD)/gating.build.log 2>&1 || (cat $(BUILD)/gating.build.log; false)

gating: $(GATING)
	$(GATING_RUN) | tee $(BUILD)/gating.log
	@grep -q '^[0-9]* passed, 0 failed' $(BUILD)/gating.log

# The early shut replays the enable trace of the passing run, so both use one seed. A fault
# run counts as caught only when it ends with failed checks counted and a nonzero exit.
gate-faults: gating
	@for fault in $(GATE_FAULTS); do \
	  if $(GATING_RUN) +fault=$$fault > $(BUILD)/gate_fault_$$fault.log 2>&1; then \
	    echo "divider gate, fault $$fault: not caught"; exit 1; \
	  fi; \
	  grep -q '^[0-9]* passed, [1-9][0-9]* failed' $(BUILD)/gate_fault_$$fault.log \
	    || { echo "divider gate, fault $$fault: run did not finish"; cat $(BUILD)/gate_fault_$$fault.log; exit 1; }; \
	  echo "divider gate, fault $$fault: caught"; \
	  grep -m 3 '^FAIL' $(BUILD)/gate_fault_$$fault.log; \
	  grep '^misses' $(BUILD)/gate_fault_$$fault.log; \
	done

# RESETS ACROSS THE CAPTURE CROSSINGS
# Every run starts from a random state, and its first reset falls with both clocks running.
RESETS_RTL := $(addprefix $(ROOT)/rtl/,adc_capture.sv capture_reader.sv reset_sync.sv sync_2ff.sv)
RESETS_SOURCES = tb_capture_resets.sv test_sram_2p.sv $(1)/adc_capture.sv $(1)/capture_reader.sv $(1)/reset_sync.sv \
  $(1)/sync_2ff.sv $(KIT)/sg13g2_stdcell.v $(KIT)/sg13g2_udp.v
RESETS_BUILD := $(BUILD)/resets
RESETS_SEED_117p5 := 6
RESETS_SEED_125 := 3
RESETS_FAULTS := $(BUILD)/reset_faults
RESETS_CASES := $(ROOT)/tests/cases/capture_resets
FAULT_GRADE := 117p5

$(RESETS_BUILD)/Vtb_capture_resets: tb_capture_resets.sv test_sram_2p.sv $(RESETS_RTL)
	@mkdir -p $(RESETS_BUILD)
	$(VERILATOR) $(VFLAGS) --x-initial unique --Mdir $(RESETS_BUILD) --top-module tb_capture_resets -o Vtb_capture_resets \
	  $(call RESETS_SOURCES,$(ROOT)/rtl) > $(BUILD)/resets.build.log 2>&1 || (cat $(BUILD)/resets.build.log; false)

resets: $(addprefix resets-,$(GRADES))

$(addprefix resets-,$(GRADES)): resets-%: $(RESETS_BUILD)/Vtb_capture_resets
	timeout 120 $< +period_ns=$(call period,$*) +verilator+rand+reset+2 +verilator+seed+$(RESETS_SEED_$*) \
	  > $(BUILD)/resets_$*.log 2>&1; echo "exit $$?" >> $(BUILD)/resets_$*.log
	@grep -E '^(FAIL|capture_on after|[0-9]+ resets|resets:)' $(BUILD)/resets_$*.log
	@grep -q '^resets: [0-9]* passed, 0 failed$$' $(BUILD)/resets_$*.log && grep -q '^exit 0$$' $(BUILD)/resets_$*.log

# Each faulty copy of the RTL must build and end with failed checks counted and a nonzero exit. The copies
# in unseen/ change nothing at the units' ports, so they are run and listed but not required to fail.
reset-faults:
	@rm -rf $(RESETS_FAULTS)
	@caught=0; missed=0; \
	for patch in $(RESETS_CASES)/*.patch $(RESETS_CASES)/unseen/*.patch; do \
	  case_name=$$(basename $$patch .patch); folder=$(RESETS_FAULTS)/$$case_name; \
	  required=yes; case $$patch in */unseen/*) required=no;; esac; \
	  mkdir -p $$folder/rtl; cp $(RESETS_RTL) $$folder/rtl/; \
	  result="not caught"; \
	  if ! (cd $$folder && patch -p1 --no-backup-if-mismatch < $$patch) > $$folder/patch.log 2>&1; then \
	    result="patch does not apply"; \
	  elif ! $(VERILATOR) $(VFLAGS) --x-initial unique --Mdir $$folder/obj --top-module tb_capture_resets \
	    -o Vtb_capture_resets $(call RESETS_SOURCES,$$folder/rtl) > $$folder/build.log 2>&1; then \
	    result="build failed"; \
	  else \
	    timeout 120 $$folder/obj/Vtb_capture_resets +period_ns=$(call period,$(FAULT_GRADE)) +verilator+rand+reset+2 \
	      +verilator+seed+$(RESETS_SEED_$(FAULT_GRADE)) > $$folder/run.log 2>&1; status=$$?; \
	    if [ $$status -eq 124 ]; then result="timed out"; \
	    elif [ $$status -ne 0 ] && grep -q '^resets: [0-9]* passed, [1-9][0-9]* failed$$' $$folder/run.log; then \
	      result="caught, $$(grep '^resets:' $$folder/run.log)"; \
	    fi; \
	  fi; \
	  echo "$$case_name: $$result"; \
	  case $$result in \
	    caught*) caught=$$((caught + 1)); grep -m 1 '^FAIL' $$folder/run.log;; \
	    *) if [ $$required = yes ]; then missed=$$((missed + 1)); fi;; \
	  esac; \
	done; \
	echo "reset faults: $$caught caught, $$missed required copies missed"; \
	test $$missed -eq 0

clean:
	rm -rf $(BUILD)
