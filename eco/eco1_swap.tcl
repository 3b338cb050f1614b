# ============================================================================
# eco1_swap.tcl
# Listed master swaps on ECO 1's routed database
# ============================================================================

read_db $::env(SWAP_INPUT)
source [file join [file dirname [file dirname [file normalize [info script]]]] nb8 flow scripts eco_swap.tcl]
write_db $::env(SWAP_OUTPUT)
