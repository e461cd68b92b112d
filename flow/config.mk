# DESIGN
export DESIGN_NAME = callanish_chip
export DESIGN_NICKNAME = callanish
export PLATFORM = ihp-sg13g2

export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/callanish.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Placement is judged at the slow corner alone.
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
# The die width follows from the pads. Die height and core rows are those of release 1.0, whose
# outline the pads and pins of every later release keep, and the utilization target only bounds
# what the core may hold. See floorplan.tcl.
export DIE_HEIGHT = 1832
export CORE_ROWS = 293
export CORE_TARGET_UTILIZATION = 0.52
export CORE_UTILIZATION_LIMIT = 0.54
export CORE_REPAIR_ALLOWANCE = 1.04
export PAD_RING_GAP = 40
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pad_ring.tcl
export POST_SYNTH_TCL = $(PROJECT_DIR)/flow/sdc_match_check.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan_post.tcl
export DONT_BUFFER_PORTS = 1
export KEPT_CELLS = u_scan_out_buf_* u_scan_out_mux_* u_link_clock_root u_test_mode_buf u_adc_clock_inv u_mux u_gate

# MACROS
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/macro_check.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_CHANNEL = 230

# POWER GRID
export PDN_TCL = $(PROJECT_DIR)/flow/power_grid.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/supply_check.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl
export SCAN_CHAINS = 8
# The TAP and every synchronizer's first stage stay out of the chains.
export SCAN_EXCLUDE = */u_jtag_tap/* *_sync/meta* *_sync/stage*

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5. TopMetal1 and TopMetal2 carry the core grid alone.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# DONT USE
export DONT_USE_CELLS += sg13g2_IOPad*
