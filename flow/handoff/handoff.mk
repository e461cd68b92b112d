# HAND-OFF FILES
# The chain description is traced in the final layout, the STIL protocol is written from it and the
# scan constraints, the TAP description from the TAP's RTL, and the spare cell list from the final
# layout. The committed copies live in doc/handoff and must match a fresh build.
FINAL_DEF ?= $(RESULTS)/6_final.def
HANDOFF_BUILD = build/handoff
HANDOFF_DOC = doc/handoff
HANDOFF_CASES = tests/cases/handoff
HANDOFF_CHAINS = $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/config.mk)
HANDOFF_FILES = scan_chains.tsv callanish.stil callanish_tap.icl spare_cells.tsv
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_SPEC ?= doc/spec/clocks_and_test.rst

# The scan constraints are read at the flow's grade. The tester cycle does not depend on the grade,
# so the chain table and the protocol come out the same bytes at 117p5.
HANDOFF_GRADE = 125

# The STIL reader comes from the package index into a folder of its own under build.
STIL_VENV = $(HANDOFF_BUILD)/stil-reader
STIL_READER = Semi-ATE-STIL==0.3.2 lark==1.3.1

.PHONY: handoff-files handoff-files-check handoff-files-bad handoff-stil-read handoff-chains-bad handoff-tap-check

# Trace the chains of a layout into a table: $(1) layout, $(2) table, $(3) fault script or empty.
define trace_chains
	@test -f $(1) || { echo "FAIL: missing final layout $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	SPEED_GRADE=$(HANDOFF_GRADE) HANDOFF_DEF=$(1) HANDOFF_SDC=constraints/scan_shift.sdc SCAN_CHAINS=$(HANDOFF_CHAINS) \
	  HANDOFF_CHAINS=$(2) HANDOFF_FAULT=$(3) timeout 1200 openroad -exit -no_init flow/handoff/scan_chains.tcl > $(2).log 2>&1 \
	  || { grep -E '^(fault|FAIL|Error)' $(2).log || tail -5 $(2).log; echo "FAIL: chain trace of $(1)"; exit 1; }
	@grep -E '^(chain|PASS)' $(2).log
endef

# Compare the committed copies in $(1) with the built ones.
define compare_copies
	@status=0; for file in $(HANDOFF_FILES); do \
	  if [ ! -f $(HANDOFF_BUILD)/$$file ]; then echo "FAIL: $(HANDOFF_BUILD)/$$file was not built"; status=1; \
	  elif [ ! -f $(1)/$$file ]; then echo "FAIL: $(1)/$$file is missing"; status=1; \
	  elif ! cmp -s $(HANDOFF_BUILD)/$$file $(1)/$$file; then \
	    echo "FAIL: $(1)/$$file differs from the built copy:"; \
	    diff $(1)/$$file $(HANDOFF_BUILD)/$$file | head -6; status=1; \
	  else echo "same: $(1)/$$file"; fi; \
	done; exit $$status
endef

handoff-files:
	$(call trace_chains,$(FINAL_DEF),$(HANDOFF_BUILD)/scan_chains.tsv,)
	SPEED_GRADE=$(HANDOFF_GRADE) python3 flow/handoff/stil.py --chains $(HANDOFF_BUILD)/scan_chains.tsv \
	  --source $(notdir $(FINAL_DEF)) --constraints $(HANDOFF_CONSTRAINTS) --spec $(HANDOFF_SPEC) \
	  --output $(HANDOFF_BUILD)/callanish.stil
	python3 flow/handoff/tap_icl.py --tap rtl/jtag_tap.sv --output $(HANDOFF_BUILD)/callanish_tap.icl
	python3 flow/handoff/spare_list.py --def $(FINAL_DEF) --output $(HANDOFF_BUILD)/spare_cells.tsv

# STIL READ-BACK
$(STIL_VENV)/ready:
	rm -rf $(STIL_VENV)
	python3 -m venv $(STIL_VENV)
	$(STIL_VENV)/bin/pip install -q $(STIL_READER)
	touch $@

handoff-stil-read: $(STIL_VENV)/ready
	$(STIL_VENV)/bin/python flow/handoff/stil_read.py $(HANDOFF_BUILD)/callanish.stil

# TAP BENCH
# The STIL set-up vectors and every register of the ICL file are applied to the TAP's RTL:
# $(1) STIL file, $(2) ICL file, $(3) folder.
TAP_BENCH = $(HANDOFF_BUILD)/tap_bench/tb
TAP_BENCH_SOURCES = rtl/revision_id.sv rtl/jtag_tap.sv rtl/sync_2ff.sv tests/handoff/tap_description_tb.sv
TAP_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

$(TAP_BENCH): $(TAP_BENCH_SOURCES)
	verilator --binary --timing -Wall -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps -j 2 --top-module tap_description_tb \
	  --Mdir $(dir $@) -o tb tests/unit/infra/kit_models.vlt $(TAP_CELL_MODELS) $(TAP_BENCH_SOURCES) > $(HANDOFF_BUILD)/tap_bench.log 2>&1 \
	  || { tail -20 $(HANDOFF_BUILD)/tap_bench.log; exit 1; }

define tap_bench
	@mkdir -p $(3)
	$(STIL_VENV)/bin/python tests/handoff/tap_vectors.py --stil $(1) --icl $(2) --folder $(3)
	$(TAP_BENCH) +folder=$(3) $$(cat $(3)/plusargs) > $(3)/bench.log 2>&1; grep -E 'FAIL|passed' $(3)/bench.log
	@grep -q '^tap_description: [0-9]* passed, 0 failed' $(3)/bench.log
endef

handoff-tap-check: $(STIL_VENV)/ready $(TAP_BENCH)
	$(call tap_bench,$(HANDOFF_BUILD)/callanish.stil,$(HANDOFF_BUILD)/callanish_tap.icl,$(HANDOFF_BUILD)/tap_check)

# SECOND TRACE
# The scan checks' own reader traces a netlist written from the same layout.
HANDOFF_NETLIST = $(HANDOFF_BUILD)/netlist/chip.v

define second_trace
	@mkdir -p $(dir $(HANDOFF_NETLIST))
	CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$(HANDOFF_NETLIST) openroad -exit -no_init checks/def_netlist.tcl \
	  > $(HANDOFF_NETLIST).log 2>&1 || { tail -5 $(HANDOFF_NETLIST).log; echo "FAIL: no netlist of $(FINAL_DEF)"; exit 1; }
	python3 flow/handoff/chain_compare.py $(1) $(HANDOFF_NETLIST)
endef

# CHAIN LENGTHS
# Each chain's length in the description must be the protocol's ScanLength, as the STIL reader
# parses it. A description whose chain 0 length counts its lockup latches again, and a protocol
# with chain 1 one cycle short, must fail the comparison.
chain_lengths = $(STIL_VENV)/bin/python flow/handoff/chain_lengths.py $(1) $(2)

define chain_lengths_bad
	@mkdir -p $(HANDOFF_BUILD)/bad
	@awk '/^# chain 0 /{$$9 = $$9 + $$11} 1' $(HANDOFF_BUILD)/scan_chains.tsv > $(HANDOFF_BUILD)/bad/latches_counted.tsv
	@! cmp -s $(HANDOFF_BUILD)/scan_chains.tsv $(HANDOFF_BUILD)/bad/latches_counted.tsv
	$(call expect_failure,latches_counted,\
	  $(call chain_lengths,$(HANDOFF_BUILD)/bad/latches_counted.tsv,$(HANDOFF_BUILD)/callanish.stil),\
	  chain 0: the description gives length)
	@awk '/ScanChain "chain_1"/{inside = 1} inside && /ScanLength/{sub(/[0-9]+/, $$2 - 1); inside = 0} 1' \
	  $(HANDOFF_BUILD)/callanish.stil > $(HANDOFF_BUILD)/bad/scan_length_short.stil
	@! cmp -s $(HANDOFF_BUILD)/callanish.stil $(HANDOFF_BUILD)/bad/scan_length_short.stil
	$(call expect_failure,scan_length_short,\
	  $(call chain_lengths,$(HANDOFF_BUILD)/scan_chains.tsv,$(HANDOFF_BUILD)/bad/scan_length_short.stil),\
	  chain 1: the description gives length)
endef

# COMMITTED COPIES
handoff-files-check: handoff-files $(STIL_VENV)/ready $(TAP_BENCH)
	$(call second_trace,$(HANDOFF_BUILD)/scan_chains.tsv)
	$(STIL_VENV)/bin/python flow/handoff/stil_read.py $(HANDOFF_BUILD)/callanish.stil
	$(call chain_lengths,$(HANDOFF_BUILD)/scan_chains.tsv,$(HANDOFF_BUILD)/callanish.stil)
	$(chain_lengths_bad)
	$(call tap_bench,$(HANDOFF_BUILD)/callanish.stil,$(HANDOFF_BUILD)/callanish_tap.icl,$(HANDOFF_BUILD)/tap_check)
	$(call compare_copies,$(HANDOFF_DOC))

# BAD CASES
# A layout with one chain cut or forked must stop the trace at the stage where the chain breaks. A
# chain table with a wrong clock-tree root must disagree with the second trace, a committed table
# that lost a row must fail the comparison, a protocol with an undefined waveform the read-back,
# and a wrong instruction code, IDCODE or TDO value the TAP bench. Scan constraints with a changed
# clock waveform, TDO window or lost tester input, and a specification whose tester table differs,
# must stop the protocol's generator. Each must fail with its own message, so a check that cannot
# run does not count as a rejection.
define expect_failure
	@mkdir -p $(HANDOFF_BUILD)/bad
	@if $(2) > $(HANDOFF_BUILD)/bad/$(1).out 2>&1; then echo "FAIL: bad case $(1) passed"; exit 1; fi
	@grep -q "$(strip $(3))" $(HANDOFF_BUILD)/bad/$(1).out || { tail -5 $(HANDOFF_BUILD)/bad/$(1).out; \
	  echo "FAIL: bad case $(1) failed without '$(strip $(3))'"; exit 1; }
	@echo "rejected $(1): $$(grep -m 1 '$(strip $(3))' $(HANDOFF_BUILD)/bad/$(1).out)"
endef

handoff-files-bad: handoff-files $(STIL_VENV)/ready $(TAP_BENCH)
	$(call expect_failure,chain_cut,$(MAKE) --no-print-directory handoff-chains-bad FAULT=chain_cut,is broken after)
	$(call expect_failure,chain_fork,$(MAKE) --no-print-directory handoff-chains-bad FAULT=chain_fork,forks after)
	@rm -rf $(HANDOFF_BUILD)/bad/doc && mkdir -p $(HANDOFF_BUILD)/bad/doc
	@cp $(addprefix $(HANDOFF_BUILD)/,$(HANDOFF_FILES)) $(HANDOFF_BUILD)/bad/doc
	@sed -i '/^0\t5\t/d' $(HANDOFF_BUILD)/bad/doc/scan_chains.tsv
	@sed 's|^\(0\t3\t[^\t]*\tflop\t[^\t]*\trise\t\).*|\1u_pad_jtag_tck/p2c|' $(HANDOFF_BUILD)/scan_chains.tsv \
	  > $(HANDOFF_BUILD)/bad/wrong_tree.tsv
	@! cmp -s $(HANDOFF_BUILD)/scan_chains.tsv $(HANDOFF_BUILD)/bad/wrong_tree.tsv
	$(call expect_failure,wrong_tree,$(MAKE) --no-print-directory handoff-second-trace \
	  TABLE=$(HANDOFF_BUILD)/bad/wrong_tree.tsv,chain 0 position 3: table)
	$(call expect_failure,stale_copy,$(MAKE) --no-print-directory handoff-compare-bad,scan_chains.tsv differs)
	$(call expect_failure,undefined_waveform,\
	  $(STIL_VENV)/bin/python flow/handoff/stil_read.py $(HANDOFF_CASES)/undefined_waveform.stil,does not read back)
	@sed 's|"jtag_tdi" = 1;\(.*\) // TEST_MODE bit 2,|"jtag_tdi" = 0;\1 // TEST_MODE bit 2,|' \
	  $(HANDOFF_BUILD)/callanish.stil > $(HANDOFF_BUILD)/bad/wrong_instruction.stil
	@! cmp -s $(HANDOFF_BUILD)/callanish.stil $(HANDOFF_BUILD)/bad/wrong_instruction.stil
	$(call expect_failure,wrong_instruction,$(MAKE) --no-print-directory handoff-tap-bad \
	  BAD_STIL=$(HANDOFF_BUILD)/bad/wrong_instruction.stil BAD_ICL=$(HANDOFF_BUILD)/callanish_tap.icl,\
	  FAIL test mode after test_setup)
	@sed "s|CaptureSource 32'h1CA1A001;|CaptureSource 32'h1CA1A003;|" \
	  $(HANDOFF_BUILD)/callanish_tap.icl > $(HANDOFF_BUILD)/bad/wrong_idcode.icl
	@! cmp -s $(HANDOFF_BUILD)/callanish_tap.icl $(HANDOFF_BUILD)/bad/wrong_idcode.icl
	$(call expect_failure,wrong_idcode,$(MAKE) --no-print-directory handoff-tap-bad \
	  BAD_STIL=$(HANDOFF_BUILD)/callanish.stil BAD_ICL=$(HANDOFF_BUILD)/bad/wrong_idcode.icl,\
	  FAIL capture of the register of code 1)
	@sed 's|"jtag_tdo" = H; } // TEST_MODE bit 0,|"jtag_tdo" = L; } // TEST_MODE bit 0,|' \
	  $(HANDOFF_BUILD)/callanish.stil > $(HANDOFF_BUILD)/bad/wrong_tdo.stil
	@! cmp -s $(HANDOFF_BUILD)/callanish.stil $(HANDOFF_BUILD)/bad/wrong_tdo.stil
	$(call expect_failure,wrong_tdo,$(MAKE) --no-print-directory handoff-tap-bad \
	  BAD_STIL=$(HANDOFF_BUILD)/bad/wrong_tdo.stil BAD_ICL=$(HANDOFF_BUILD)/callanish_tap.icl,\
	  FAIL TDO strobe of set-up vector)
	$(call bad_constraints,scan_fall,clocks.tcl,s/ $$tester(scan_fall)\]/ 37.5]/)
	$(call expect_failure,scan_fall,$(call generate_stil,$(HANDOFF_BUILD)/bad/scan_fall,$(HANDOFF_SPEC)),\
	  clock clk_core has period 40 and waveform {20 37.5})
	$(call bad_constraints,tdo_window,jtag.tcl,s/-min $$tap_output_delay/-min 0.0/)
	$(call expect_failure,tdo_window,$(call generate_stil,$(HANDOFF_BUILD)/bad/tdo_window,$(HANDOFF_SPEC)),\
	  jtag_tdo output delay -min is 0 ns)
	$(call bad_constraints,tester_input_lost,scan_ports.tcl,s/host_in_valid rst_n}/host_in_valid}/)
	$(call expect_failure,tester_input_lost,\
	  $(call generate_stil,$(HANDOFF_BUILD)/bad/tester_input_lost,$(HANDOFF_SPEC)),rst_n input delay -max is missing)
	@sed '/^Tester timing/,$$ s/^\( *- \)10 ns$$/\112.5 ns/' $(HANDOFF_SPEC) > $(HANDOFF_BUILD)/bad/spec_strobe.rst
	@! cmp -s $(HANDOFF_SPEC) $(HANDOFF_BUILD)/bad/spec_strobe.rst
	$(call expect_failure,spec_strobe,$(call generate_stil,$(HANDOFF_CONSTRAINTS),$(HANDOFF_BUILD)/bad/spec_strobe.rst),\
	  Tester timing gives the scan strobe as 12.5 ns)

# A copy of the constraints with one file changed: $(1) case, $(2) file, $(3) sed expression.
define bad_constraints
	@rm -rf $(HANDOFF_BUILD)/bad/$(1) && cp -r $(HANDOFF_CONSTRAINTS) $(HANDOFF_BUILD)/bad/$(1)
	@sed -i '$(3)' $(HANDOFF_BUILD)/bad/$(1)/$(2)
	@! cmp -s $(HANDOFF_CONSTRAINTS)/$(2) $(HANDOFF_BUILD)/bad/$(1)/$(2)
endef

# The protocol written from $(1) constraints and $(2) specification
generate_stil = SPEED_GRADE=$(HANDOFF_GRADE) python3 flow/handoff/stil.py --chains $(HANDOFF_BUILD)/scan_chains.tsv \
  --source $(notdir $(FINAL_DEF)) --constraints $(1) --spec $(2) --output $(HANDOFF_BUILD)/bad/$(notdir $(1)).stil

.PHONY: handoff-second-trace handoff-tap-bad
handoff-second-trace:
	$(call second_trace,$(TABLE))

handoff-tap-bad:
	$(call tap_bench,$(BAD_STIL),$(BAD_ICL),$(HANDOFF_BUILD)/bad/tap_$(notdir $(basename $(BAD_STIL)))_$(notdir $(basename $(BAD_ICL))))

handoff-chains-bad:
	$(call trace_chains,$(FINAL_DEF),$(HANDOFF_BUILD)/bad/$(FAULT).tsv,$(CURDIR)/$(HANDOFF_CASES)/$(FAULT).tcl)

.PHONY: handoff-compare-bad
handoff-compare-bad:
	$(call compare_copies,$(HANDOFF_BUILD)/bad/doc)
