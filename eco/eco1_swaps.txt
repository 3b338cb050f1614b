# ============================================================================
# eco/eco1_swaps.txt
# Master swaps on ECO 1's routed database
# ============================================================================
# Applied by eco/eco1_swap.tcl after the ECO's detailed route and fill, in the
# format of nb8/flow/eco_swaps.txt: instance, new master, and a pin that the
# instance's output net must reach. The new master has the old one's size and
# pins, so no wire changes. '#' starts a comment.
#
# Run r42: the electrical check found 0.333 ns of slew at SS on the three
# loads of net _04986_ (limit 0.32 ns), in func and shift. The net's new scan
# branch (eco1_scan_buffer_25) was added by the ECO, and its route again from
# the SDFHx1 flop at x = 96 um to the two logic loads at x = 142 um carries
# 23.5 fF of wire. In a timing session on that run's sign-off SPEF, the SLVT
# flop of the same size drives the loads at 0.290 ns at SS. Hold from the
# flop at FF fell from 132.7 ps to 122.6 ps of slack in both modes, and setup
# from it gained 11 ps.
g_bank\[2\].u_channel.capture_data\[252\]$_DFF_P_  SDFHx1_ASAP7_75t_SL  _67633_/A
