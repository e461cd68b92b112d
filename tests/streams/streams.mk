# CHIP-LEVEL BENCHES OF THE STREAMS AND THE TAP ON THE RTL
# Each bench folder of tests/streams/ has a test target (its runs at both grades from a random start) and a
# faults target (its faulty RTL copies). The benches are named as well as found, so that a missing one fails.
STREAM_BENCHES := $(sort stream_stall tap_update $(patsubst tests/streams/%/,%,$(wildcard tests/streams/*/)))

.PHONY: streams-rtl streams-faults

streams-rtl:
	@failed=0; for bench in $(STREAM_BENCHES); do \
	  echo "streams: $$bench"; \
	  $(MAKE) --no-print-directory -C tests/streams/$$bench test || { echo "FAIL: $$bench"; failed=$$((failed + 1)); }; \
	done; test $$failed -eq 0

streams-faults:
	@failed=0; for bench in $(STREAM_BENCHES); do \
	  echo "stream faults: $$bench"; \
	  $(MAKE) --no-print-directory -C tests/streams/$$bench faults || { echo "FAIL: $$bench"; failed=$$((failed + 1)); }; \
	done; test $$failed -eq 0
