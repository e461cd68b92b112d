# PROOF AGAINST RELEASE 2.1 BY A MODEL CHECKER
# Each gated unit of the 2.2 RTL against its 2.1 copy on a miter under the same shells, and each
# faulty copy of tests/cases/equivalence_2_1 against 2.1 on the unit that it changes. Runs outside CI.
PROOF_2_1_DIR = build/proof-2.1
PROOF_2_1_BUDGET = 7200
PROOF_2_1_CASE_BUDGET = 1200

.PHONY: proof-2.1 proof-2.1-cases
proof-2.1: rtl-2.1
	PROOF_JOBS=4 PROOF_BUDGET=$(PROOF_2_1_BUDGET) checks/equivalence/prove_units.sh $(RELEASE_2_1_RTL)/rtl rtl \
	  $(PROOF_2_1_DIR)

proof-2.1-cases: rtl-2.1
	PROOF_JOBS=4 PROOF_BUDGET=$(PROOF_2_1_BUDGET) PROOF_CASE_BUDGET=$(PROOF_2_1_CASE_BUDGET) \
	  checks/equivalence/prove_cases.sh tests/cases/equivalence_2_1 $(RELEASE_2_1_RTL)/rtl build/proof-2.1-cases
