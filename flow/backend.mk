# CLOCK TREE
# flow/clock_tree.tcl builds both clock trees and repairs timing once they stand, in place of the stock step.
export CLOCKED_SDC = $(PROJECT_DIR)/constraints/mrx_core_func.sdc
export HOLD_SLACK_MARGIN = 0.05

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/stage_timing.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 40
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# FILL
# Decap cells break Metal1 spacing in this kit, so only plain fill is used.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FINAL
# The typical view carries the macros' own Liberty, for the hand-off timing model.
export TYP_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/stage_timing.tcl
# The stock metrics run report_checks -from on ports whose delays have a reference pin, which can stall.
export SKIP_REPORT_METRICS = 1
