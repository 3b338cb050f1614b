# ============================================================================
# cts.mk
# Clock tree settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL  = $(FLOW_DIR)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/hooks/post_cts.tcl

# One strong buffer throughout keeps the insertion delay under 350 ps over
# the 300 um core
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L

# The tree builder counts clock gates as macros and clusters them over up to
# 168 um, which left 130 fF leaf nets and 230 ps wires. Gates are clustered
# over 20 um and registers over 30 um instead.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list $(CTS_BUF_LIST) \
                  -macro_clustering_size 4 -macro_clustering_max_diameter 20 \
                  -sink_clustering_max_diameter 30

# The port budgets follow the built tree, so the repair runs in
# POST_CTS_TCL after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
