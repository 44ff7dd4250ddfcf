source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# VIOLATIONS AFTER
# Parasitics are estimated from the new routes here, the final report extracts them again.
estimate_parasitics -placement
puts "ECO end"
source [file join [file dirname [info script]] stage_timing.tcl]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
