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

# ----------------------------------------------------------------------------
# Port registers near the mean arrival
# ----------------------------------------------------------------------------
source [file join $::env(FLOW_DIR) scripts port_clocks.tcl]

# The tree before repair, for path analysis while the repair runs
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
write_sdc $::env(RESULTS_DIR)/4_1_cts_tree.sdc

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
# Setup first, with the cells that synthesis used. In run r07 the repair
# took the worst slack from -216 ps to -110 ps in its first 100 iterations
# and then held at -96.5 ps for 400 more (20 minutes), hence the bound.
repair_timing_helper -setup -max_iterations 300

# Hold with the HB delay cells, which the platform's *xp* pattern in
# DONT_USE_CELLS bars. With buffers alone the repair stopped at the
# resizer's buffer limit (RSZ-0060) with -47 ps left (run r04); with the
# delay cells a trial on the same tree reached one endpoint at -12 ps by
# 5,000 iterations and then stalled (run r06), hence the iteration bound.
# Hold repair keeps setup slack by default.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
repair_timing_helper -hold -max_buffer_percent 40 -max_iterations 6000

# What the repair leaves gets a delay cell at the endpoint
source [file join $::env(FLOW_DIR) scripts hold_patch.tcl]

detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
