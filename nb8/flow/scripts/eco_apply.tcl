# ============================================================================
# nb8/flow/scripts/eco_apply.tcl
# The derivative's session that applies the ECO's changes
# ============================================================================
# flow/scripts/eco_apply.tcl as released, with detailed_route replaced by
# eco_drt.tcl's, which routes again after DRT-1231.

source [file join $::env(NB8_ECO_SCRIPTS) eco_drt.tcl]
source [file join $::env(FLOW_DIR) scripts eco_apply.tcl]
