# ============================================================================
# nb8/flow/scripts/eco.tcl
# The derivative's timing ECO stage
# ============================================================================
# flow/scripts/eco.tcl runs as released, with one difference: the session
# that applies its changes runs the derivative's eco_apply.tcl (in this
# folder) in place of flow/scripts/eco_apply.tcl. The six-bank scripts stay
# unchanged (design review, finding N2); the derivative's copy only wraps
# them. eco.tcl starts that session with exec and the released script's
# path, so exec is wrapped here to swap that one path. Every other exec
# (the extraction session, which runs eco.tcl itself) passes unchanged.

set ::env(NB8_ECO_SCRIPTS) [file dirname [file normalize [info script]]]

rename exec ::nb8_released_exec
proc exec {args} {
    set released [file join $::env(FLOW_DIR) scripts eco_apply.tcl]
    set index [lsearch -exact $args $released]
    if {$index >= 0} {
        lset args $index [file join $::env(NB8_ECO_SCRIPTS) eco_apply.tcl]
        puts "nb8 eco: changes applied by [lindex $args $index]"
    }
    return [uplevel 1 [list ::nb8_released_exec {*}$args]]
}

source [file join $::env(FLOW_DIR) scripts eco.tcl]
