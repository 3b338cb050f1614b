# ============================================================================
# repair.mk
# Timing repair margins for every stage
# ============================================================================

# Hold repaired to 15 ps, for the difference between the flow's estimate
# and sign-off's extracted parasitics
export HOLD_SLACK_MARGIN  = 15

# Setup repaired to 20 ps. In run r10 the repair after the tree ended at
# -1.0 ps on placement estimates, global routes read -59.2 ps and the routed,
# extracted database -70.1 ps on the same paths.
export SETUP_SLACK_MARGIN = 20

# Slew and capacitance repaired to 80% of their limits. Repaired to the
# limits on estimates, the routed database of run r10 had 202 pins over the
# 320 ps slew limit at SS (471 ps worst) and 2 over the capacitance limit.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Setup repair works on the worst tenth of the failing endpoints. The clock
# gate enables from the ports and the write hold fail by more than sizing
# can recover, and a full pass over every endpoint ran for an hour.
export TNS_END_PERCENT = 10
