# ============================================================================
# post_cts.tcl
# SRAM clocks on the register tree, then timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
source [file join $::env(FLOW_DIR) scripts sram_clocks.tcl]

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# Port delays now count from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(FLOW_SDC)

estimate_parasitics -placement

# The tree before repair, for path analysis while the repair runs
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
write_sdc $::env(RESULTS_DIR)/4_1_cts_tree.sdc

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
repair_timing_helper

detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
