# METAL-ECO TRIAL
# The trial's RTL, reference model and chip bench are copies in build/eco-trial with the patches of
# eco/ applied. The release's own files stay as they are.
TRIAL_DIR = build/eco-trial
TRIAL_PATCHES ?= eco/trial_rtl.patch eco/trial_model.patch eco/trial_bench.patch
TRIAL_SOURCES = $(FILE_LIST) $(wildcard rtl/*.sv model/*.py tb/*.sv tests/cases/chip/*)
TRIAL_NETLIST = $(TRIAL_DIR)/synth/callanish.v

.PHONY: eco-trial-copy eco-trial-synth

# COPY
# Each patch is tried with --dry-run before it is applied, so a patch that no longer fits the release
# stops the copy without touching it. The file list is rewritten to point into the copy.
eco-trial-copy: $(TRIAL_DIR)/patched

$(TRIAL_DIR)/patched: $(TRIAL_PATCHES) $(TRIAL_SOURCES) eco/trial.mk
	rm -rf $(TRIAL_DIR)/rtl $(TRIAL_DIR)/model $(TRIAL_DIR)/tb $(TRIAL_DIR)/tests $@
	mkdir -p $(TRIAL_DIR)/tests/cases
	cp -r rtl model tb $(TRIAL_DIR)/
	cp -r tests/cases/chip $(TRIAL_DIR)/tests/cases/
	for patch in $(TRIAL_PATCHES); do \
	  patch -d $(TRIAL_DIR) -p1 --dry-run --forward < $$patch > $(TRIAL_DIR)/patch.log \
	    || { cat $(TRIAL_DIR)/patch.log; echo "$$patch does not apply to the release"; exit 1; }; \
	  patch -d $(TRIAL_DIR) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed 's|^rtl/|$(TRIAL_DIR)/rtl/|' $(FILE_LIST) > $(TRIAL_DIR)/rtl/files.f
	touch $@

# SYNTHESIS
# The patched RTL synthesized as the release is. Sign-off compares the ECO netlist with it.
eco-trial-synth: $(TRIAL_NETLIST)

$(TRIAL_NETLIST): $(TRIAL_DIR)/patched $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(TRIAL_DIR)/synth/run
	$(SYNTH_RUN) $(TRIAL_DIR)/synth/run $(TRIAL_DIR)/rtl/files.f constraints/func.sdc $(FARROW_TAPS) \
	  > $(TRIAL_DIR)/synth/synth.log 2>&1 || { tail -20 $(TRIAL_DIR)/synth/synth.log; exit 1; }
	cp $(TRIAL_DIR)/synth/run/callanish.v $@
	python3 scripts/count_cells.py $@ | tee $(TRIAL_DIR)/synth/cell_count.txt

# GATE-LEVEL CHANGE
# The metal change's connection list is applied to the release's synthesized netlist, with two spare
# clusters added as the layout holds them, and proved equal to the patched RTL before any layout. The
# hand-off netlist's equivalence target does the proof, pointed at the patched netlist and RTL.
TRIAL_CHANGES ?= eco/trial_netlist.txt
TRIAL_CHANGE_DIR ?= $(TRIAL_DIR)/netlist
CORE_CLOCK_PIN = u_pad_clk_core/p2c
CORE_RESET_PIN = \u_core/u_clock_reset/u_core_reset_sync/u_bypass_mux/X

.PHONY: eco-trial-netlist
eco-trial-netlist: $(NETLIST) $(TRIAL_DIR)/patched
	mkdir -p $(TRIAL_CHANGE_DIR)
	python3 tests/eco_trial/apply_netlist.py $(NETLIST) $(TRIAL_CHANGES) $(CORE_CLOCK_PIN) '$(CORE_RESET_PIN)' \
	  $(TRIAL_CHANGE_DIR)/callanish.v
	$(MAKE) --no-print-directory views-equivalence VIEWS_DIR=$(TRIAL_CHANGE_DIR) FILE_LIST=$(TRIAL_DIR)/rtl/files.f \
	  VIEWS_EQUIVALENCE_DIR=$(TRIAL_CHANGE_DIR)/eq

.PHONY: eco-trial-netlist-cases
eco-trial-netlist-cases: $(NETLIST) $(TRIAL_DIR)/patched
	TRIAL_MAKE="$(MAKE) --no-print-directory" tests/eco_trial/run_bad_cases.sh $(TRIAL_DIR)/netlist-cases

# BENCH CASES
# The patched chip bench passes the patched RTL and fails the release RTL and an RTL whose flag clear
# wins over the set, each built with Verilator outside sign-off.
.PHONY: eco-trial-bench-cases
eco-trial-bench-cases: $(TRIAL_DIR)/patched
	tests/eco_trial/run_bench_cases.sh $(TRIAL_DIR) $(TRIAL_DIR)/bench-cases

# NET CHECK
# The existing nets of the connection list must have their intended function in the netlist at hand
# (synthesis renumbers its nets). A list with a wrong read select must be refused.
.PHONY: eco-trial-nets
eco-trial-nets: $(NETLIST)
	python3 eco/trial_nets.py $(NETLIST) --check $(TRIAL_CHANGES)
	! python3 eco/trial_nets.py $(NETLIST) --check tests/cases/eco_trial/wrong_select.txt > /dev/null

# The layout patch is checked in the same way against the base layout's routed netlist. The target
# does not depend on the layout, so that it never starts a rebuild of the base.
TRIAL_ROUTED_NETLIST = $(RESULTS)/6_final.v

.PHONY: eco-trial-metal-nets
eco-trial-metal-nets:
	test -f $(TRIAL_ROUTED_NETLIST) || { echo "$(TRIAL_ROUTED_NETLIST) is missing"; exit 1; }
	python3 eco/trial_nets.py $(TRIAL_ROUTED_NETLIST) --check $(TRIAL_METAL_PATCH)
	! python3 eco/trial_nets.py $(TRIAL_ROUTED_NETLIST) --check tests/cases/eco_trial/wrong_select_metal.patch > /dev/null

# TRIAL RUN
# The metal change of eco/trial_metal.patch on the release layout, its sign-off database, the
# trial's whole sign-off at 125 MHz and its timing at 117.5 MHz. It stays out of the release run.
TRIAL_METAL_PATCH = eco/trial_metal.patch
TRIAL_VARIANT = metal_eco
TRIAL_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/callanish/$(TRIAL_VARIANT)

.PHONY: eco-trial eco-trial-layout
eco-trial-layout: $(RESULTS)/callanish.odb
	$(MAKE) --no-print-directory eco_metal ECO_METAL_PATCH=$(TRIAL_METAL_PATCH) ECO_METAL_VARIANT=$(TRIAL_VARIANT)
	FINAL_DEF=$(CURDIR)/$(TRIAL_RESULTS)/6_final.def SIGNOFF_ODB=$(CURDIR)/$(TRIAL_RESULTS)/callanish.odb \
	  $(SIGNOFF_DB_RUN) flow/finish/signoff_db.tcl > $(TRIAL_DIR)/signoff_db.log 2>&1 \
	  || { tail -5 $(TRIAL_DIR)/signoff_db.log; exit 1; }

eco-trial: eco-trial-copy eco-trial-synth eco-trial-layout
	status=0; \
	  signoff run signoff/eco_trial.toml -j 4 --out build/signoff-eco-trial || status=1; \
	  signoff run signoff/eco_trial_117p5.toml --only timing -j 4 --out build/signoff-eco-trial-117p5 || status=1; \
	  exit $$status
