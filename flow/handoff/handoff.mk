# HAND-OFF FILES
# The chain description is traced in the final layout, the STIL protocol is written from it and the
# scan constraints, and the TAP description from the TAP's RTL. The committed copies live in
# doc/handoff and must match a fresh build.
FINAL_DEF ?= $(RESULTS)/6_final.def
HANDOFF_BUILD = build/handoff
HANDOFF_DOC = doc/handoff
HANDOFF_CASES = tests/cases/handoff
HANDOFF_CHAINS = $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/config.mk)
HANDOFF_FILES = scan_chains.tsv

.PHONY: handoff-files handoff-files-check handoff-files-bad

# Trace the chains of a layout into a table: $(1) layout, $(2) table, $(3) fault script or empty.
define trace_chains
	@test -f $(1) || { echo "FAIL: missing final layout $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	HANDOFF_DEF=$(1) HANDOFF_SDC=constraints/scan_shift.sdc SCAN_CHAINS=$(HANDOFF_CHAINS) HANDOFF_CHAINS=$(2) \
	  HANDOFF_FAULT=$(3) timeout 1200 openroad -exit -no_init flow/handoff/scan_chains.tcl > $(2).log 2>&1 \
	  || { grep -E '^(fault|FAIL|Error)' $(2).log || tail -5 $(2).log; echo "FAIL: chain trace of $(1)"; exit 1; }
	@grep -E '^(chain|PASS)' $(2).log
endef

handoff-files:
	$(call trace_chains,$(FINAL_DEF),$(HANDOFF_BUILD)/scan_chains.tsv,)

# COMMITTED COPIES
handoff-files-check: handoff-files
	@status=0; for file in $(HANDOFF_FILES); do \
	  if [ ! -f $(HANDOFF_DOC)/$$file ]; then echo "FAIL: $(HANDOFF_DOC)/$$file is missing"; status=1; \
	  elif ! cmp -s $(HANDOFF_BUILD)/$$file $(HANDOFF_DOC)/$$file; then \
	    echo "FAIL: $(HANDOFF_DOC)/$$file differs from the built copy:"; \
	    diff $(HANDOFF_DOC)/$$file $(HANDOFF_BUILD)/$$file | head -6; status=1; \
	  else echo "same: $(HANDOFF_DOC)/$$file"; fi; \
	done; exit $$status

# BAD CASES
# A layout with one chain cut must stop the trace with the chain and the last stage it reached.
handoff-files-bad:
	@mkdir -p $(HANDOFF_BUILD)/bad
	@if $(MAKE) --no-print-directory handoff-chains-cut > $(HANDOFF_BUILD)/bad/chain_cut.out 2>&1; then \
	  echo "FAIL: the cut chain was traced"; exit 1; fi
	@grep -q 'is broken after' $(HANDOFF_BUILD)/bad/chain_cut.out || { \
	  tail -5 $(HANDOFF_BUILD)/bad/chain_cut.out; echo "FAIL: the cut chain failed without 'is broken after'"; exit 1; }
	@echo "rejected chain_cut: $$(grep -m 1 '^FAIL: chain' $(HANDOFF_BUILD)/bad/chain_cut.out)"

.PHONY: handoff-chains-cut
handoff-chains-cut:
	$(call trace_chains,$(FINAL_DEF),$(HANDOFF_BUILD)/bad/chain_cut.tsv,$(CURDIR)/$(HANDOFF_CASES)/chain_cut.tcl)
