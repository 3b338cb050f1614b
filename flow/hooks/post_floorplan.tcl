# ============================================================================
# post_floorplan.tcl
# Scan flop swap once the floorplan exists
# ============================================================================

set scan_swap [file join $::env(FLOW_DIR) scripts scan_swap.tcl]

if {[file exists $scan_swap]} {
    source $scan_swap
} else {
    puts "No scan_swap.tcl: flops stay unscanned"
}
