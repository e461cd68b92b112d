# CHIP-LEVEL RESET BENCHES ON THE RTL
# Each bench folder of tests/resets/ has a test target (its runs at both grades from random and all-ones
# starts) and a faults target (its faulty RTL copies). The three benches are named as well as found, so
# that a missing one fails.
RESET_BENCHES := $(sort adc_clock_stop pin_resets tap_resets \
  $(patsubst tests/resets/%/,%,$(filter-out tests/resets/common/,$(wildcard tests/resets/*/))))

.PHONY: resets-rtl reset-faults

resets-rtl:
	@failed=0; for bench in $(RESET_BENCHES); do \
	  echo "resets: $$bench"; \
	  $(MAKE) --no-print-directory -C tests/resets/$$bench test || { echo "FAIL: $$bench"; failed=$$((failed + 1)); }; \
	done; test $$failed -eq 0

reset-faults:
	@failed=0; for bench in $(RESET_BENCHES); do \
	  echo "reset faults: $$bench"; \
	  $(MAKE) --no-print-directory -C tests/resets/$$bench faults || { echo "FAIL: $$bench"; failed=$$((failed + 1)); }; \
	done; test $$failed -eq 0
