# ============================================================================
# timing_model.sdc
# Clocks for the Liberty timing models of the block
# ============================================================================
# write_timing_model sets its own port delays and loads and sets derates
# aside, so the clocks are all that this file needs. A driving cell on a
# clock port would add its delay, about 25 ps, to every arc, so none is set.
# Nothing is held by case analysis and no port path is false, so that the
# scan ports get arcs as well as the functional ones.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 889   [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
