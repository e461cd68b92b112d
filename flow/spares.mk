# SPARE CELLS
# The limits leave a small margin on the placed layout of release 2.1: 1089 spares in 99 clusters,
# 140 um worst and 125 um 99th percentile routed distance from the cells of the netlist to a
# cluster. Buffers that repair adds after the spare stage reach 255 um at worst (one buffer at the
# east edge), so the bound over all cells is looser.
SPARE_LIMITS = --min-spares 1050 --min-clusters 95 --max-worst-synthesized 150 --max-worst 270 --max-p99 130 \
  --reset-fanout 8

.PHONY: spare-report spare-report-bad
spare-report: $(RESULTS)/3_place.def
	python3 checks/spare_report.py $< --scan-chains $(RESULTS)/scan_chains.tsv $(SPARE_LIMITS)

spare-report-bad: $(RESULTS)/3_place.def
	sh tests/spares/test_bad_case.sh $< $(RESULTS)/scan_chains.tsv build/spares-bad
