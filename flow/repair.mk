# ============================================================================
# repair.mk
# Timing repair margins for every stage
# ============================================================================

# Hold repaired to 15 ps, for the difference between the flow's estimate
# and sign-off's extracted parasitics
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# Setup repair works on the worst tenth of the failing endpoints. The clock
# gate enables from the ports and the write hold fail by more than sizing
# can recover, and a full pass over every endpoint ran for an hour.
export TNS_END_PERCENT = 10
