# ============================================================================
# nb8/flow/scripts/eco.tcl
# The derivative's timing ECO stage
# ============================================================================
# flow/scripts/eco.tcl runs as released, with one difference: the session
# that applies its changes runs the derivative's eco_apply.tcl (in this
# folder) in place of flow/scripts/eco_apply.tcl, and a route that stops
# there with DRT-1231 is run again from here (eco_drt.tcl). The six-bank
# scripts stay unchanged (design review, finding N2); the derivative's files
# only wrap them. eco.tcl starts that session with exec and the released
# script's path, so exec is wrapped here to swap that one path. Every other
# exec (the extraction session, which runs eco.tcl itself) passes unchanged.
#
# The route is run again in a new session only after the stopped one has
# ended: in run r37 a retry started from inside the stopped session held both
# routers' memory at once (33.5 and 22 GB) and the kernel ended the first.

set ::env(NB8_ECO_SCRIPTS) [file dirname [file normalize [info script]]]
set ::env(NB8_ECO_RETRY)   $::env(RESULTS_DIR)/5_2_eco_retry.txt
file delete -force $::env(NB8_ECO_RETRY) $::env(RESULTS_DIR)/5_2_route.odb
foreach old [glob -nocomplain $::env(RESULTS_DIR)/5_2_route.retry*.odb] {
    file delete -force $old
}

rename exec ::nb8_released_exec
proc exec {args} {
    set released [file join $::env(FLOW_DIR) scripts eco_apply.tcl]
    set index [lsearch -exact $args $released]
    if {$index < 0} {
        return [uplevel 1 [list ::nb8_released_exec {*}$args]]
    }
    lset args $index [file join $::env(NB8_ECO_SCRIPTS) eco_apply.tcl]
    puts "nb8 eco: changes applied by [lindex $args $index]"
    set result [uplevel 1 [list ::nb8_released_exec {*}$args]]
    # eco_drt.tcl leaves a request when the route stopped on DRT-1231: the
    # database to route and the attempt
    while {[file exists $::env(NB8_ECO_RETRY)]} {
        set channel [open $::env(NB8_ECO_RETRY) r]
        lassign [split [string trim [read $channel]] "\n"] retry_db attempt drt_args
        close $channel
        file delete $::env(NB8_ECO_RETRY)
        set ::env(NB8_ECO_RETRY_DB)  $retry_db
        set ::env(NB8_ECO_ATTEMPT)   $attempt
        set ::env(NB8_ECO_DRT_ARGS)  $drt_args
        ::nb8_released_exec openroad -no_init -no_splash -exit \
            [file join $::env(NB8_ECO_SCRIPTS) eco_route.tcl] >@ stdout 2>@ stderr
    }
    return $result
}

source [file join $::env(FLOW_DIR) scripts eco.tcl]
