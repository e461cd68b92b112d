# METAL-ONLY ECO
# A patch (ECO_METAL_PATCH) reconnects spare cells, logic input pins and the revision cells of a
# routed layout (ECO_BASE_*), and the stage writes the database, DEF and GDS of its own variant. No
# cell is added or moved, the changed nets are routed on Metal1 to Metal3 while every other wire is
# held, and metal fill is made anew on those layers alone. The stage fails if any other net's
# wiring or any mask outside Metal1 to Metal3 and their vias differs from the base.
ECO_BASE_DIR ?= $(RESULTS)
ECO_BASE_ODB ?= $(ECO_BASE_DIR)/5_4_eco.odb
ECO_BASE_DEF ?= $(ECO_BASE_DIR)/5_4_eco.def
ECO_BASE_SDC ?= $(ECO_BASE_DIR)/5_4_eco.sdc
ECO_BASE_GDS ?= $(ECO_BASE_DIR)/callanish.gds
ECO_METAL_PATCH ?= tests/cases/eco_metal/revision_2.patch

ECO_METAL_VARIANT ?= metal_eco
ECO_METAL_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/callanish/$(ECO_METAL_VARIANT)
ECO_METAL_LOGS = $(FLOW_DIR)/logs/ihp-sg13g2/callanish/$(ECO_METAL_VARIANT)
ECO_METAL_WORK = $(ECO_METAL_RESULTS)/steps
ECO_METAL_GDS = $(ECO_METAL_RESULTS)/callanish.gds
ECO_METAL_SCRIPTS = flow/eco_metal.tcl flow/eco_metal_route.tcl flow/eco_metal_finish.tcl flow/eco/metal_def.py \
  flow/eco_metal.mk tools/eco_metal.mk

# Spares are found by the spare stage's names and types, and the revision cells by their place in
# the hierarchy; @ stands for the bit.
ECO_SPARE_PATTERN = spare_*
ECO_SPARE_MASTERS = sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_mux2_2 sg13g2_xor2_1 \
  sg13g2_buf_4 sg13g2_sdfrbp_1 sg13g2_antennanp
ECO_TIE_MASTERS = sg13g2_tiehi sg13g2_tielo
ECO_REVISION_HIGH = u_core/u_revision_id/u_bit_@_high
ECO_REVISION_LOW = u_core/u_revision_id/u_bit_@_low

# New wires lie on Metal1 to Metal3. Global routes keep to Metal2 and Metal3, and Metal1 serves the
# ways into pins.
ECO_METAL_FLOW = $(BACKEND_FLOW) FLOW_VARIANT=$(ECO_METAL_VARIANT)
ECO_METAL_ENV = ECO_BASE_ODB=$(abspath $(ECO_BASE_ODB)) ECO_BASE_DEF=$(abspath $(ECO_BASE_DEF)) \
  ECO_PATCH=$(abspath $(ECO_METAL_PATCH)) ECO_METAL_DIR=$(abspath $(ECO_METAL_WORK)) \
  ECO_SPARE_PATTERN='$(ECO_SPARE_PATTERN)' ECO_SPARE_MASTERS='$(ECO_SPARE_MASTERS)' ECO_TIE_MASTERS='$(ECO_TIE_MASTERS)' \
  ECO_REVISION_HIGH=$(ECO_REVISION_HIGH) ECO_REVISION_LOW=$(ECO_REVISION_LOW) ECO_REVISION_REQUIRED=0 \
  ECO_METAL_GLOBAL_LAYERS=Metal2-Metal3 ECO_METAL_BOTTOM_LAYER=Metal1 ECO_METAL_TOP_LAYER=Metal3 ECO_METAL_PIN_MARGIN=300 \
  ECO_METAL_ODB=$(abspath $(ECO_METAL_RESULTS))/metal_eco.odb ECO_METAL_DEF=$(abspath $(ECO_METAL_RESULTS))/metal_eco.def \
  ECO_METAL_NETS=$(abspath $(ECO_METAL_RESULTS))/changed_nets.txt

.PHONY: eco_metal eco_metal-cases
eco_metal: $(ECO_METAL_RESULTS)/masks.txt

$(STAMPS)/eco_metal_$(ECO_METAL_VARIANT): FORCE
	@mkdir -p $(STAMPS)
	@scripts/content_stamp $@ $(ECO_BASE_ODB) $(ECO_BASE_DEF) $(ECO_METAL_PATCH) $(ECO_METAL_SCRIPTS)

# ROUTED VARIANT
# Each step's output is removed first and must be there again after it, so that a step that stops
# early never leaves an older result behind.
$(ECO_METAL_RESULTS)/metal_eco.def: $(STAMPS)/eco_metal_$(ECO_METAL_VARIANT)
	@for file in $(ECO_BASE_ODB) $(ECO_BASE_DEF) $(ECO_BASE_SDC) $(ECO_METAL_PATCH); do \
	  test -f $$file || { echo "Metal ECO: $$file is missing"; exit 1; }; done
	rm -rf $(ECO_METAL_WORK) $(ECO_METAL_RESULTS)/metal_eco.* $(ECO_METAL_RESULTS)/6_* $(ECO_METAL_RESULTS)/*.gds
	mkdir -p $(ECO_METAL_WORK) $(ECO_METAL_LOGS)
	start=$$(date +%s%N); \
	$(ECO_METAL_ENV) $(ECO_METAL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_eco_patch > /dev/null \
	  || { grep -E 'FLW-07|Error' $(ECO_METAL_LOGS)/6_eco_patch.log; exit 1; }; \
	python3 flow/eco/metal_def.py prune $(ECO_METAL_WORK)/patched.def $(ECO_METAL_WORK)/changes.tsv \
	  $(ECO_METAL_WORK)/pruned.def $(ECO_METAL_WORK)/pruned.txt || exit 1; \
	$(ECO_METAL_ENV) $(ECO_METAL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal_route.tcl RUN_LOG_NAME_STEM=6_eco_route \
	  > /dev/null || { grep -E 'FLW-07|Error' $(ECO_METAL_LOGS)/6_eco_route.log; exit 1; }; \
	python3 flow/eco/metal_def.py splice $(ECO_METAL_WORK)/pruned.def $(ECO_METAL_WORK)/scratch_routed.def \
	  $(ECO_METAL_WORK)/routes.txt $(ECO_METAL_WORK)/spliced.def || exit 1; \
	$(ECO_METAL_ENV) $(ECO_METAL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal_finish.tcl RUN_LOG_NAME_STEM=6_eco_finish \
	  > /dev/null || { grep -E 'FLW-07|Error|FAIL' $(ECO_METAL_LOGS)/6_eco_finish.log; exit 1; }; \
	echo "routing $$(( ($$(date +%s%N) - start) / 1000000 )) ms" > $(ECO_METAL_RESULTS)/time.txt
	@test -s $(ECO_METAL_RESULTS)/metal_eco.odb && test -s $@
	@cat $(ECO_METAL_WORK)/patch.txt $(ECO_METAL_RESULTS)/changed_nets.txt | tee $(ECO_METAL_RESULTS)/metal_eco.txt

# FINAL REPORT AND STREAM
# As for the base layout: the variant's database goes in as 6_1_fill, the final report writes the
# DEF, netlist and parasitics, and the DEF is streamed from the variant's own results folder.
$(ECO_METAL_RESULTS)/6_final.gds: $(ECO_METAL_RESULTS)/metal_eco.def
	cp $(ECO_METAL_RESULTS)/metal_eco.odb $(ECO_METAL_RESULTS)/6_1_fill.odb
	cp $(ECO_BASE_SDC) $(ECO_METAL_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE_SDC) $(ECO_METAL_RESULTS)/6_final.sdc
	$(ECO_METAL_FLOW) do-6_report > /dev/null
	$(ECO_METAL_FLOW) do-gds SEAL_GDS= > /dev/null

# METAL FILL ON THE ECO LAYERS
# The base's filled GDS gives every layer outside Metal1 to Metal3 and their vias. On those, the
# new routing replaces the old and the kit's and our own metal fill are run again, of which only
# the fill on Metal1 to Metal3 is taken.
$(ECO_METAL_GDS): $(ECO_METAL_RESULTS)/6_final.gds $(ECO_BASE_GDS) flow/finish/eco_metal_gds.py flow/finish/metal_fill.py
	rm -f $@ $(ECO_METAL_RESULTS)/6_5_*.gds $(ECO_METAL_RESULTS)/6_6_*.gds $(ECO_METAL_RESULTS)/6_7_*.gds
	start=$$(date +%s); \
	klayout -zz -r flow/finish/eco_metal_gds.py -rd step=merge -rd base=$(ECO_BASE_GDS) -rd eco=$< \
	  -rd output=$(ECO_METAL_RESULTS)/6_5_merged.gds > $(ECO_METAL_LOGS)/6_5_merge.log 2>&1 && \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(CURDIR)/$(ECO_METAL_RESULTS)/6_6_metal_fill.gds -rd no_activ \
	  -rd no_topmetal $(CURDIR)/$(ECO_METAL_RESULTS)/6_5_merged.gds > $(ECO_METAL_LOGS)/6_6_fill.log 2>&1 && \
	klayout -zz -r flow/finish/eco_metal_gds.py -rd step=single_top -rd input=$(ECO_METAL_RESULTS)/6_6_metal_fill.gds \
	  -rd output=$(ECO_METAL_RESULTS)/6_6_metal_fill.gds >> $(ECO_METAL_LOGS)/6_6_fill.log 2>&1 && \
	klayout -zz -r flow/finish/metal_fill.py -rd layers=Metal1,Metal2,Metal3 -rd input=$(ECO_METAL_RESULTS)/6_6_metal_fill.gds \
	  -rd output=$(ECO_METAL_RESULTS)/6_7_dense_fill.gds > $(ECO_METAL_LOGS)/6_7_dense_fill.log 2>&1 && \
	klayout -zz -r flow/finish/eco_metal_gds.py -rd step=fill -rd merged=$(ECO_METAL_RESULTS)/6_5_merged.gds \
	  -rd filled=$(ECO_METAL_RESULTS)/6_7_dense_fill.gds -rd output=$@ > $(ECO_METAL_LOGS)/6_8_eco_fill.log 2>&1 \
	  || { tail -n 5 $(ECO_METAL_LOGS)/6_*.log; exit 1; }; \
	echo "GDS $$(( $$(date +%s) - start )) s" >> $(ECO_METAL_RESULTS)/time.txt

# MASKS
# Drawn shapes may change only within 20 um of the changed nets' pins, fill anywhere on the ECO
# layers.
$(ECO_METAL_RESULTS)/masks.txt: $(ECO_METAL_GDS) checks/gds_masks.py
	python3 checks/gds_masks.py $(ECO_BASE_GDS) $(ECO_METAL_GDS) \
	  --within $$(python3 flow/eco/metal_def.py extent $(ECO_METAL_WORK)/changes.tsv) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# BAD INPUTS
# Patches that name a cell that is no spare, or that need a new cell, must stop the stage, and the
# mask check must fail on a GDS with a changed base layer.
eco_metal-cases:
	ECO_BASE_DIR=$(ECO_BASE_DIR) ECO_METAL_VARIANT=$(ECO_METAL_VARIANT) tests/eco_metal/run_bad_cases.sh
