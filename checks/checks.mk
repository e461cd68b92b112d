SHELL = /bin/bash
THREADS ?= 3
export THREADS
CHECK_BUILD ?= build/checks
RESULTS ?= build/flow/results/ihp-sg13g2/callanish/base
CASES = tests/cases/checks
GRADES ?= 117p5 125
check_period = $(shell sed -n 's/^set ::core_period //p' constraints/grade_$(1).tcl)

SYNTH_NETLIST ?= build/synth/callanish.v
PLACED_LAYOUT ?= $(RESULTS)/3_place.def
ROUTED_LAYOUT ?= $(RESULTS)/6_final.def
# The skew check reads sign-off's own slow-corner extraction. The flow's stock SPEF counts each
# pad's pin shapes as 1.5 pF of wire on the clock ports, which sign-off's timing does not see.
SIGNOFF_OUT ?= build/signoff-all
SIGNOFF_OUT_125 ?= build/signoff-all-125
ROUTED_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
ROUTED_SPEF_125 ?= $(SIGNOFF_OUT_125)/parasitics/slow_1p08V_125C.spef
SCAN_LAYOUT ?= $(firstword $(wildcard $(ROUTED_LAYOUT)) $(PLACED_LAYOUT))
SKEW_SDC ?= constraints/func.sdc
HOLD_NAMES ?= hold*
HOLD_BEFORE ?=

.PHONY: checks checks-bad check-scan-shift check-reset-known check-clock-skew check-hold-area check-chain-balance
.PHONY: $(foreach grade,$(GRADES),check-reset-known-$(grade))

checks: check-scan-shift check-reset-known check-clock-skew check-hold-area check-chain-balance clock-gate-pins check-ring-drc

# SCAN SHIFT
check-scan-shift:
	checks/scan_shift.sh $(SCAN_LAYOUT) $(CHECK_BUILD)/scan_shift

# RESET WITH FOUR STATES
# The RTL and the synthesized netlist at each speed grade, with rst_n held for that grade's minimum
check-reset-known: $(foreach grade,$(GRADES),check-reset-known-$(grade))

$(addprefix check-reset-known-,$(GRADES)): check-reset-known-%:
	checks/reset_known.sh $(CHECK_BUILD)/$*/reset_rtl rtl +period_ns=$(call check_period,$*)
	checks/reset_known.sh $(CHECK_BUILD)/$*/reset_synth netlist $(SYNTH_NETLIST) +period_ns=$(call check_period,$*)

# CLOCK SKEW
# Each grade's sign-off run is checked with its own extraction and constraints. The hold-buffer
# area and the chain balance below are figures of the one routed layout, so they run once.
skew_spef_117p5 = $(ROUTED_SPEF)
skew_spef_125 = $(ROUTED_SPEF_125)
skew_folder_117p5 = $(CHECK_BUILD)/skew
skew_folder_125 = $(CHECK_BUILD)/skew_125

.PHONY: $(addprefix check-clock-skew-,$(GRADES))
check-clock-skew: $(addprefix check-clock-skew-,$(GRADES))

$(addprefix check-clock-skew-,$(GRADES)): check-clock-skew-%:
	@mkdir -p $(skew_folder_$*)
	SPEED_GRADE=$* SKEW_REPORT=$(skew_folder_$*)/sinks.tsv checks/clock_skew.sh $(ROUTED_LAYOUT) $(SKEW_SDC) \
	  $(skew_spef_$*)

# HOLD BUFFER AREA
check-hold-area:
	python3 checks/hold_area.py $(ROUTED_LAYOUT) --names "$(HOLD_NAMES)" $(if $(HOLD_BEFORE),--before $(HOLD_BEFORE))

# CHAIN BALANCE
check-chain-balance:
	@mkdir -p $(CHECK_BUILD)/chains
	@test -f $(SCAN_LAYOUT) || { echo "FAIL: missing layout $(SCAN_LAYOUT)"; exit 1; }
	CHECK_DEF=$(SCAN_LAYOUT) CHECK_NETLIST=$(CHECK_BUILD)/chains/chip.v openroad -exit -no_init checks/def_netlist.tcl \
	  > $(CHECK_BUILD)/chains/netlist.log 2>&1 || { tail -5 $(CHECK_BUILD)/chains/netlist.log; exit 1; }
	python3 checks/chain_balance.py $(CHECK_BUILD)/chains/chip.v --table $(CHECK_BUILD)/chains/chains.tsv

# BAD CASES
# Each case must fail, and with the message that names its fault, so a check that cannot run does
# not count as a rejection. The good cases beside them must pass.
define reject
	@mkdir -p $(CHECK_BUILD)/bad
	@if $(2) > $(CHECK_BUILD)/bad/$(1).log 2>&1; then \
	  echo "FAIL: bad case $(1) passed"; exit 1; fi
	@grep -q "$(strip $(3))" $(CHECK_BUILD)/bad/$(1).log || { \
	  tail -5 $(CHECK_BUILD)/bad/$(1).log; echo "FAIL: bad case $(1) failed without '$(strip $(3))'"; exit 1; }
	@echo "rejected $(1): $$(grep -m 1 '$(strip $(3))' $(CHECK_BUILD)/bad/$(1).log)"
endef

define accept
	@mkdir -p $(CHECK_BUILD)/bad
	@$(2) > $(CHECK_BUILD)/bad/$(1).log 2>&1 || { \
	  tail -5 $(CHECK_BUILD)/bad/$(1).log; echo "FAIL: good case $(1) failed"; exit 1; }
	@echo "accepted $(1)"
endef

checks-bad:
	$(call reject,scan_enable_lost,checks/scan_shift.sh $(PLACED_LAYOUT) $(CHECK_BUILD)/bad/scan_enable_lost \
	  $(CASES)/scan_enable_lost.tcl,SCAN FAIL: 1 of 8)
	$(call reject,scan_chain_cut,checks/scan_shift.sh $(PLACED_LAYOUT) $(CHECK_BUILD)/bad/scan_chain_cut \
	  $(CASES)/scan_chain_cut.tcl,is broken after)
	$(call reject,reset_unknown_chip,checks/reset_known.sh $(CHECK_BUILD)/bad/reset_unknown_chip netlist \
	  $(CASES)/reset_unknown_chip.v +period_ns=$(call check_period,125),host_out_valid is x)
	$(call reject,reset_no_period,checks/reset_known.sh $(CHECK_BUILD)/bad/reset_no_period rtl,FAIL: no +period_ns)
	$(call accept,skew_balanced,checks/clock_skew.sh $(CASES)/skew_balanced.def $(CASES)/skew_case.sdc)
	$(call reject,skew_unbalanced,checks/clock_skew.sh $(CASES)/skew_unbalanced.def $(CASES)/skew_case.sdc,\
	  FAIL: clk skew)
	$(call reject,skew_no_signoff_125,$(MAKE) --no-print-directory -f checks/checks.mk check-clock-skew-125 \
	  ROUTED_LAYOUT=$(CASES)/skew_balanced.def SIGNOFF_OUT_125=$(CHECK_BUILD)/bad/no_signoff,\
	  missing parasitics $(CHECK_BUILD)/bad/no_signoff/)
	$(call accept,hold_light,python3 checks/hold_area.py $(CASES)/hold_light.def)
	$(call reject,hold_heavy,python3 checks/hold_area.py $(CASES)/hold_heavy.def,FAIL: hold buffers take)
	$(call reject,hold_heavy_unnamed,python3 checks/hold_area.py $(CASES)/hold_heavy_unnamed.def \
	  --before $(CASES)/hold_before.def,FAIL: hold buffers take)
	$(call accept,chains_good,python3 checks/chain_balance.py $(CASES)/chains_good.v)
	$(call reject,chains_unbalanced,python3 checks/chain_balance.py $(CASES)/chains_unbalanced.v,differ by more)
	$(call reject,chains_no_lockup,python3 checks/chain_balance.py $(CASES)/chains_no_lockup.v,with no lockup latch)
	$(call reject,chains_synchronizer_end,python3 checks/chain_balance.py $(CASES)/chains_synchronizer_end.v,\
	  ends on the synchronizer first stage)
	$(call reject,chains_tap_flop,python3 checks/chain_balance.py $(CASES)/chains_tap_flop.v,TAP flop)

# POWER TABLE
# Register and clock tree power by unit, from the 2.1 layout's sign-off run at 125 MHz
POWER_RUN ?= build/signoff-rec125
POWER_PERIOD_NS ?= 8.0
POWER_TABLE ?= runs/power_2_1.rst
POWER_CASES = tests/cases/power_table
POWER_FILES = report.json power/instances.tsv power/clocks.log placement/survey.tsv activity/activity.tcl frozen/final.v

.PHONY: power-table power-table-bad
power-table:
	python3 checks/power_table.py $(POWER_RUN) --period-ns $(POWER_PERIOD_NS) --output $(POWER_TABLE)

# Copies of the run with one file spoiled, linked to the rest of it
define power_copy
	@rm -rf $(CHECK_BUILD)/bad/$(1)
	@for file in $(POWER_FILES); do mkdir -p $(CHECK_BUILD)/bad/$(1)/$$(dirname $$file); \
	  ln -s $(abspath $(POWER_RUN))/$$file $(CHECK_BUILD)/bad/$(1)/$$file; done
	@rm $(CHECK_BUILD)/bad/$(1)/$(2)
endef

power-table-bad:
	$(call reject,power_truncated,python3 checks/power_table.py $(POWER_CASES)/truncated,instances.tsv:41: cannot read)
	$(call reject,power_no_run,python3 checks/power_table.py $(CHECK_BUILD)/bad/no_run,missing file)
	$(call power_copy,power_short,power/instances.tsv)
	@head -n 100000 $(POWER_RUN)/power/instances.tsv > $(CHECK_BUILD)/bad/power_short/power/instances.tsv
	$(call reject,power_short,python3 checks/power_table.py $(CHECK_BUILD)/bad/power_short,list different instances)
	$(call power_copy,power_total,report.json)
	@sed -E 's/"power_mw": [0-9.]+,/"power_mw": 62.5,/' $(POWER_RUN)/report.json > $(CHECK_BUILD)/bad/power_total/report.json
	$(call reject,power_total,python3 checks/power_table.py $(CHECK_BUILD)/bad/power_total,totals do not add up)
	$(call power_copy,power_stray,power/instances.tsv)
	@rm $(CHECK_BUILD)/bad/power_stray/power/clocks.log $(CHECK_BUILD)/bad/power_stray/placement/survey.tsv
	@for file in power/instances.tsv power/clocks.log placement/survey.tsv; do \
	  sed 's#u_core\\\?/bist_running\$$_DFF_PN0_#stray_flop#' $(POWER_RUN)/$$file > $(CHECK_BUILD)/bad/power_stray/$$file; done
	$(call reject,power_stray,python3 checks/power_table.py $(CHECK_BUILD)/bad/power_stray,stray_flop (sg13g2_sdfrbp_1) is in no unit)

# CLOCK GATE TEST PINS
GATE_NETLIST ?= build/flow/views/callanish.v
GATE_CASES = tests/cases/clock_gate_pins

.PHONY: clock-gate-pins clock-gate-pins-bad
clock-gate-pins:
	python3 checks/clock_gate_pins.py $(GATE_NETLIST)

clock-gate-pins-bad:
	$(call accept,gate_pins_good,python3 checks/clock_gate_pins.py $(GATE_CASES)/good.v)
	$(call reject,gate_pins_tied,python3 checks/clock_gate_pins.py $(GATE_CASES)/tied.v,\
	  u_clock_gate_b (sg13g2_slgcp_1): SCE from scan_en_tie/L_LO (sg13g2_tielo))
	$(call reject,gate_pins_inverted,python3 checks/clock_gate_pins.py $(GATE_CASES)/inverted.v,scan_en inverted)
	$(call reject,gate_pins_no_test_pin,python3 checks/clock_gate_pins.py $(GATE_CASES)/no_test_pin.v,no test pin)
	$(call reject,gate_pins_none,python3 checks/clock_gate_pins.py $(GATE_CASES)/no_gate.v,has no clock gate)

# STRICT ANTENNA CASES
# A gate under a Metal1 plate at four times the deck's ratio, with no diode, with a diode that only
# Metal2 joins, and with the diode on the plate itself. The kit's deck passes the Metal2 diode and
# the strict copy must not. A failing case counts only with the script's own marker line, so a
# missing report or a crash is never taken for a rejection.
ANTENNA_CASES = tests/cases/strict_antenna
ANTENNA_BUILD ?= build/strict-antenna-cases
KIT_ANTENNA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_MARKERS = strict antenna deck: [1-9][0-9]* markers

define strict_antenna
	checks/strict_antenna.sh $(ANTENNA_BUILD)/gds/$(1).gds $(1) $(ANTENNA_BUILD)/strict/$(1)
endef

# The kit's own deck on a case, which must find it flagged or clean
define kit_antenna
	@mkdir -p $(ANTENNA_BUILD)/kit/$(1)
	@klayout -b -r $(KIT_ANTENNA_DECK) -rd input=$(abspath $(ANTENNA_BUILD)/gds/$(1).gds) -rd topcell=$(1) \
	  -rd report=$(abspath $(ANTENNA_BUILD)/kit/$(1)/antenna.lyrdb) -rd threads=$(THREADS) \
	  > $(ANTENNA_BUILD)/kit/$(1)/antenna.log 2>&1 || { status=$$?; tail -5 $(ANTENNA_BUILD)/kit/$(1)/antenna.log; \
	  echo "FAIL: the kit's antenna deck ended $$status on $(1)"; exit 1; }
	@test -f $(ANTENNA_BUILD)/kit/$(1)/antenna.lyrdb || { echo "FAIL: the kit's antenna deck wrote no report on $(1)"; exit 1; }
	@markers=$$(grep -c '<item>' $(ANTENNA_BUILD)/kit/$(1)/antenna.lyrdb); \
	  echo "kit antenna deck on $(1): $$markers markers"; \
	  if [ $(2) = clean ]; then test $$markers -eq 0; else test $$markers -gt 0; fi || { \
	  echo "FAIL: the kit's antenna deck did not find $(1) $(2)"; exit 1; }
endef

.PHONY: strict-antenna-cases
strict-antenna-cases: CHECK_BUILD = $(ANTENNA_BUILD)
strict-antenna-cases:
	@rm -rf $(ANTENNA_BUILD)/gds $(ANTENNA_BUILD)/strict $(ANTENNA_BUILD)/kit $(ANTENNA_BUILD)/bad
	$(PYTHON_EXE) $(ANTENNA_CASES)/make_cases.py $(ANTENNA_BUILD)/gds
	$(call reject,antenna_plate,$(call strict_antenna,plate),$(ANTENNA_MARKERS))
	$(call reject,antenna_diode_high,$(call strict_antenna,diode_high),$(ANTENNA_MARKERS))
	$(call accept,antenna_diode_on_net,$(call strict_antenna,diode_on_net))
	$(call kit_antenna,plate,flagged)
	$(call kit_antenna,diode_high,clean)
	$(call kit_antenna,diode_on_net,clean)

# PAD RING DRC
# The kit's main deck with its recommended rules and its maximal deck on the band outside the core
# rows, and the wide-line spacing rules on the whole die. Sign-off's DRC reads no cut inside a pad
# and leaves the maximal deck out on a design of this size.
RING_GDS ?= $(RESULTS)/callanish.gds
RING_DRC_THREADS ?= 10

.PHONY: check-ring-drc
check-ring-drc:
	$(PYTHON_EXE) checks/ring_drc.py $(RING_GDS) callanish_chip $(CHECK_BUILD)/ring_drc --def $(ROUTED_LAYOUT) \
	  --threads $(RING_DRC_THREADS)

# PAD RING DRC CASES
# Two pads from the kit with their bond pads, and two 10 um TopMetal2 lines. The IOVdd pad abutted
# unflipped to an input pad must fail on Cnt.b, the lines 3 um apart on the own TM2.bR, and the
# flipped pad with the lines 5 um apart must pass. The three run side by side.
RING_CASES = tests/cases/ring_drc
RING_BUILD ?= build/ring-drc-cases
RING_CASE_NAMES = pad_seam ring_space clean

define ring_drc
	$(PYTHON_EXE) checks/ring_drc.py $(RING_BUILD)/gds/$(1).gds $(1) $(RING_BUILD)/run/$(1) --core 200 250 250 300 --threads 5
endef

.PHONY: ring-drc-cases $(addprefix ring-drc-case-,$(RING_CASE_NAMES))
ring-drc-cases:
	@rm -rf $(RING_BUILD)
	$(PYTHON_EXE) $(RING_CASES)/make_cases.py $(RING_BUILD)/gds
	$(MAKE) --no-print-directory -f checks/checks.mk -j 3 -O $(addprefix ring-drc-case-,$(RING_CASE_NAMES)) \
	  RING_BUILD=$(RING_BUILD)

$(addprefix ring-drc-case-,$(RING_CASE_NAMES)): CHECK_BUILD = $(RING_BUILD)
ring-drc-case-pad_seam:
	$(call reject,ring_pad_seam,$(call ring_drc,pad_seam),counted main Cnt.b)
ring-drc-case-ring_space:
	$(call reject,ring_space,$(call ring_drc,ring_space),counted own TM2.bR)
ring-drc-case-clean:
	$(call accept,ring_clean,$(call ring_drc,clean))
