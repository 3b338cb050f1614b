# ============================================================================
# post_global_place.tcl
# Scan chains stitched by location after global placement
# ============================================================================

set scan_stitch [file join $::env(FLOW_DIR) scripts scan_stitch.tcl]

if {[file exists $scan_stitch]} {
    source $scan_stitch
} else {
    puts "No scan_stitch.tcl: chains stay open"
}
