FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
KIT_DIR ?= $(PROJECT_DIR)/build/kit
FLOORPLAN_DIR ?= $(PROJECT_DIR)/build/flow/floorplan

export DESIGN_NAME = mrx_core
export DESIGN_NICKNAME = mrx_core
export PLATFORM = ihp-sg13g2

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
# The flow times the functional mode. The scan flops' SCD checks do not depend on scan_en, so shift paths
# still get hold repair with the test pins held low.
export SDC_FILE = $(PROJECT_DIR)/constraints/mrx_core_func.sdc

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# CORNERS
# Setup is judged at the aged slow corner, built by the kit step, and hold at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C_aged.lib \
                        $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram)_slow_1p08V_125C_aged.lib)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# Hierarchy is kept so that cells carry their unit's name, and the explicit clock gates stay as instantiated.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS = 1
# Scan flops come in by scan_replace after synthesis, never from the mapper.
export DONT_USE_CELLS = sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2

# FLOORPLAN
-include $(FLOORPLAN_DIR)/floorplan.mk
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOORPLAN_DIR)/lo_registers.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/cut_macro_rows.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/check_constraints.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/release_test_pins.tcl
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# RUN
export NUM_CORES = 8

# BACK END
include $(FLOW_DIR)/backend.mk
