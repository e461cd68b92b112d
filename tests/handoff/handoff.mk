# HAND-OFF NETLIST RUNS
# Scan shift, scan capture against the RTL and memory BIST on the hand-off netlist with the kit's
# cell, pad and SRAM models. Every run is made at each speed grade, with the core period of the
# grade file, and leaves its log in build/handoff/<grade>/<run>/run.log.
HANDOFF_NETLIST ?= build/flow/views/callanish.v
SCAN_DESCRIPTION ?= doc/handoff/scan_chains.tsv
HANDOFF_BUILD ?= build/handoff
HANDOFF_SEED ?= 1
STUCK_MEMORY ?= u_twiddle
HANDOFF_RUN = tests/handoff/run.sh
HANDOFF_CASES = tests/cases/handoff
GRADES ?= 117p5 125
handoff_period = $(shell sed -n 's/^set ::core_period //p' constraints/grade_$(1).tcl)

# The scan runs take their tester cycles from the protocol, through the STIL reader that the
# descriptions' read-back installs.
SCAN_PROTOCOL ?= doc/handoff/callanish.stil
STIL_READER_PYTHON = $(HANDOFF_BUILD)/stil-reader/bin/python
export SCAN_PROTOCOL STIL_READER_PYTHON

HANDOFF_RUNS = handoff-scan-shift handoff-scan-capture handoff-bist handoff-bist-stuck handoff-bist-stuck-read-port \
  handoff-bist-again

# CHIP-LEVEL BENCHES
# Every bench folder of tests/resets/ and tests/streams/ runs on the netlist from a random and an all-ones
# start. The five benches are named as well as found, so that a folder that is missing, or has no netlist
# file list, fails its run instead of dropping out. The all-ones start also holds adc_clk high from time
# zero.
HANDOFF_RESET_BENCHES := $(sort adc_clock_stop pin_resets tap_resets stream_stall tap_update \
  $(patsubst tests/resets/%/,%,$(filter-out tests/resets/common/,$(wildcard tests/resets/*/))) \
  $(patsubst tests/streams/%/,%,$(wildcard tests/streams/*/)))
HANDOFF_RESET_STARTS = random ones
HANDOFF_RESET_SEED ?= 1
handoff_start_random = START_STATE=random:$(HANDOFF_RESET_SEED)
handoff_start_ones = START_STATE=ones
handoff_start_args_random = +seed=$(HANDOFF_RESET_SEED)
handoff_start_args_ones = +seed=$(HANDOFF_RESET_SEED) +adc_start_high
HANDOFF_RESET_RUNS = $(foreach bench,$(HANDOFF_RESET_BENCHES),$(addprefix handoff-reset-$(bench)-,$(HANDOFF_RESET_STARTS)))
HANDOFF_RUNS += $(HANDOFF_RESET_RUNS)

.PHONY: handoff-runs handoff-runs-bad $(HANDOFF_RUNS)
.PHONY: $(foreach grade,$(GRADES),$(addsuffix -$(grade),$(HANDOFF_RUNS)))

handoff-runs: $(HANDOFF_RUNS)

$(foreach run,$(HANDOFF_RUNS),$(eval $(run): $(addprefix $(run)-,$(GRADES))))

# RUNS OF ONE GRADE
# $(1) grade, $(2) its core period in ns
define handoff_grade
handoff-scan-shift-$(1): $$(HANDOFF_BUILD)/stil-reader/ready
	$$(HANDOFF_RUN) shift $$(HANDOFF_NETLIST) $$(SCAN_DESCRIPTION) $$(HANDOFF_BUILD)/$(1)/scan_shift +period_ns=$(2)

handoff-scan-capture-$(1): $$(HANDOFF_BUILD)/stil-reader/ready
	$$(HANDOFF_RUN) capture $$(HANDOFF_NETLIST) $$(SCAN_DESCRIPTION) $$(HANDOFF_BUILD)/$(1)/scan_capture \
	  +period_ns=$(2) +seed=$$(HANDOFF_SEED)

handoff-bist-$(1):
	$$(HANDOFF_RUN) bist $$(HANDOFF_NETLIST) $$(SCAN_DESCRIPTION) $$(HANDOFF_BUILD)/$(1)/bist +period_ns=$(2)

# One bit of one macro's read data held at 1: that memory's pass bit alone must clear.
handoff-bist-stuck-$(1):
	$$(HANDOFF_RUN) bist $$(HANDOFF_NETLIST) $$(SCAN_DESCRIPTION) $$(HANDOFF_BUILD)/$(1)/bist_stuck +period_ns=$(2) \
	  +stuck_memory=$$(STUCK_MEMORY)

# The capture memory's read port, which BIST reads beside port A
handoff-bist-stuck-read-port-$(1):
	$$(HANDOFF_RUN) bist $$(HANDOFF_NETLIST) $$(SCAN_DESCRIPTION) $$(HANDOFF_BUILD)/$(1)/bist_stuck_read_port \
	  +period_ns=$(2) +stuck_memory=u_capture +stuck_port=B

# A second request while processing runs, with the bit stuck only from its wait on: no read may show
# done before the second run ends, and then that memory's pass bit alone is clear.
handoff-bist-again-$(1):
	$$(HANDOFF_RUN) bist $$(HANDOFF_NETLIST) $$(SCAN_DESCRIPTION) $$(HANDOFF_BUILD)/$(1)/bist_again +period_ns=$(2) \
	  +again +stuck_memory=$$(STUCK_MEMORY)
endef

$(foreach grade,$(GRADES),$(eval $(call handoff_grade,$(grade),$(call handoff_period,$(grade)))))

# $(1) bench, $(2) start, $(3) grade, $(4) its core period in ns
define handoff_reset_run
handoff-reset-$(1)-$(2)-$(3):
	$$(handoff_start_$(2)) $$(HANDOFF_RUN) bench:$(1) $$(HANDOFF_NETLIST) $$(SCAN_DESCRIPTION) \
	  $$(HANDOFF_BUILD)/$(3)/$(1)_$(2) +period_ns=$(4) $$(handoff_start_args_$(2))
endef

$(foreach bench,$(HANDOFF_RESET_BENCHES),$(foreach start,$(HANDOFF_RESET_STARTS),$(foreach grade,$(GRADES),\
  $(eval $(call handoff_reset_run,$(bench),$(start),$(grade),$(call handoff_period,$(grade)))))))

# BAD INPUTS
# Each case must fail with the message that names its fault, so a run that cannot start does not
# count as a rejection.
define handoff_reject
	@mkdir -p $(HANDOFF_BUILD)/bad
	@if $(2) > $(HANDOFF_BUILD)/bad/$(1).log 2>&1; then \
	  echo "FAIL: bad case $(1) passed"; exit 1; fi
	@grep -q "$(strip $(3))" $(HANDOFF_BUILD)/bad/$(1).log || { \
	  tail -5 $(HANDOFF_BUILD)/bad/$(1).log; echo "FAIL: bad case $(1) failed without '$(strip $(3))'"; exit 1; }
	@echo "rejected $(1): $$(grep -m 1 '$(strip $(3))' $(HANDOFF_BUILD)/bad/$(1).log)"
endef

define mutated
	@mkdir -p $(HANDOFF_BUILD)/bad
	python3 tests/handoff/mutate_description.py $(SCAN_DESCRIPTION) $(HANDOFF_CASES)/$(1).txt $(HANDOFF_BUILD)/bad/$(1).tsv
endef

# The bad cases do not depend on the core period, so they run at the 125 MHz grade alone.
BAD_PERIOD = +period_ns=$(call handoff_period,125)

handoff-runs-bad: $(HANDOFF_BUILD)/stil-reader/ready
	$(call mutated,chain_length_off_by_one)
	$(call handoff_reject,chain_length_off_by_one,$(HANDOFF_RUN) shift $(HANDOFF_NETLIST) \
	  $(HANDOFF_BUILD)/bad/chain_length_off_by_one.tsv $(HANDOFF_BUILD)/bad/shift_length $(BAD_PERIOD),SCAN SHIFT FAIL: 1 of 8)
	$(call mutated,cells_swapped)
	$(call handoff_reject,cells_swapped,$(HANDOFF_RUN) capture $(HANDOFF_NETLIST) \
	  $(HANDOFF_BUILD)/bad/cells_swapped.tsv $(HANDOFF_BUILD)/bad/capture_swap $(BAD_PERIOD) +seed=$(HANDOFF_SEED),SCAN CAPTURE FAIL)
	$(call mutated,cells_swapped_apart)
	$(call handoff_reject,cells_swapped_apart,$(HANDOFF_RUN) capture $(HANDOFF_NETLIST) \
	  $(HANDOFF_BUILD)/bad/cells_swapped_apart.tsv $(HANDOFF_BUILD)/bad/capture_apart $(BAD_PERIOD) +seed=$(HANDOFF_SEED),FAIL unloaded state)
	$(call handoff_reject,bist_wrong_status,$(HANDOFF_RUN) bist $(HANDOFF_NETLIST) $(SCAN_DESCRIPTION) \
	  $(HANDOFF_BUILD)/bad/bist_status $(BAD_PERIOD) $$(cat $(HANDOFF_CASES)/bist_wrong_status.args),BIST FAIL)
	$(call handoff_reject,bist_again_wrong_status,$(HANDOFF_RUN) bist $(HANDOFF_NETLIST) $(SCAN_DESCRIPTION) \
	  $(HANDOFF_BUILD)/bad/bist_again_status $(BAD_PERIOD) $$(cat $(HANDOFF_CASES)/bist_again_wrong_status.args),FAIL: second run gives)
	@sed "/WaveformTable \"scan_cycle\"/,/^  }/ s/'[0-9.]*ns' \([LHT]\)/'39.9ns' \1/g" $(SCAN_PROTOCOL) \
	  > $(HANDOFF_BUILD)/bad/strobe_after_pulse.stil
	@! cmp -s $(SCAN_PROTOCOL) $(HANDOFF_BUILD)/bad/strobe_after_pulse.stil
	$(call handoff_reject,strobe_after_pulse,SCAN_PROTOCOL=$(HANDOFF_BUILD)/bad/strobe_after_pulse.stil \
	  $(HANDOFF_RUN) shift $(HANDOFF_NETLIST) $(SCAN_DESCRIPTION) $(HANDOFF_BUILD)/bad/shift_strobe $(BAD_PERIOD),force < strobe < rise)
	$(call handoff_reject,netlist_missing,$(HANDOFF_RUN) shift $(HANDOFF_BUILD)/bad/no_such_netlist.v \
	  $(SCAN_DESCRIPTION) $(HANDOFF_BUILD)/bad/shift_missing $(BAD_PERIOD),FAIL: missing netlist)
	$(call handoff_reject,bist_no_period,$(HANDOFF_RUN) bist $(HANDOFF_NETLIST) $(SCAN_DESCRIPTION) \
	  $(HANDOFF_BUILD)/bad/bist_no_period,FAIL: no +period_ns)
	$(call handoff_reject,shift_no_period,$(HANDOFF_RUN) shift $(HANDOFF_NETLIST) $(SCAN_DESCRIPTION) \
	  $(HANDOFF_BUILD)/bad/shift_no_period,FAIL: no +period_ns)
