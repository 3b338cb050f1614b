# ============================================================================
# tests/cases/eco_swap_session.tcl
# nb8/flow/scripts/eco_swap.tcl on a routed database, for make nb8-eco-swap-test
# ============================================================================
# DATABASE is the routed database, SWAP_SCRIPT a byte-for-byte copy of
# eco_swap.tcl placed one folder below the list that it reads.
read_db $::env(DATABASE)
source $::env(SWAP_SCRIPT)
