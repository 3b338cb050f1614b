# ============================================================================
# cts_setup_repair.tcl
# Setup repair alone on the tree saved before repair
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts_tree.odb 4_1_cts_tree.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
