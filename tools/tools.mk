# Commands of the installed tools, for the Makefile. Nothing else names them.
# Synthesis and the router give the same results at 4 and 8 threads (seen on this design); the count
# is pinned all the same, so that each run repeats the last exactly.
THREADS = 8

# SYNTHESIS
SYNTH_TOOL = gatesyn
SYNTH_RUN = THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl

# PLACE AND ROUTE
# The stock flow scripts run on the router in place of openroad. Its database is its own, so layouts
# pass to openroad and sign-off as DEF.
OPENROAD_EXE = /usr/local/bin/laypnr
YOSYS_EXE = $(shell command -v yosys)
PNR_RUN = $(OPENROAD_EXE) -exit -no_init

# PICTURES
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# EQUIVALENCE
REFERENCE_RUN = $(SYNTH_TOOL) ref
EQUIVALENCE_RUN = eqcheck
