# ============================================================================
# cts.mk
# Clock tree settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL  = $(FLOW_DIR)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/hooks/post_cts.tcl

# One strong SLVT buffer throughout. With the LVT buffer the largest
# insertion delay at SS was 323 ps after placement, with the SLVT one 285 ps,
# which leaves room for the routed figure. The tree has under 300 buffers,
# so the SLVT share stays below 7%.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL

# The tree builder counts clock gates as macros and clusters them over up to
# 168 um, which left 130 fF leaf nets and 230 ps wires. Gates are clustered
# over 20 um and registers over 30 um instead.
#
# Every tree net above the leaves gets the builder's non-default rule of
# double spacing. Global routing routes those nets ahead of the signals.
#
# The builder's own handling of the macros put the branch buffers of the west
# region in channel A, up to 80 um from their gates, and clocked those gates
# about 35 ps late. Without it the buffers go where the tree needs them, and
# the detailed placement that follows moves them off the banks.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list $(CTS_BUF_LIST) \
                  -macro_clustering_size 4 -macro_clustering_max_diameter 20 \
                  -sink_clustering_max_diameter 30 -no_obstruction_aware \
                  -apply_ndr full

# The port budgets follow the built tree, so the repair runs in
# POST_CTS_TCL after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
