# ============================================================================
# nb8/flow/scripts/eco_route.tcl
# The ECO's detailed route again, in a session of its own (eco_drt.tcl)
# ============================================================================
# Run by eco.tcl of this folder after a route stopped on DRT-1231 and its
# session ended. Reads NB8_ECO_RETRY_DB, whose nets without access point have
# no wires, routes it with the arguments of the stopped route, and writes
# ECO_OUTPUT, as eco_apply.tcl's last lines do.

source [file join $::env(NB8_ECO_SCRIPTS) eco_drt.tcl]
read_db $::env(NB8_ECO_RETRY_DB)
puts "nb8 eco: detailed route attempt $::env(NB8_ECO_ATTEMPT) on $::env(NB8_ECO_RETRY_DB)"
set_thread_count $::env(NUM_CORES)
detailed_route {*}$::env(NB8_ECO_DRT_ARGS)
if {![design_is_routed]} {
    error "nb8 eco: the design has unrouted nets after the ECO's detailed routing"
}
write_db $::env(ECO_OUTPUT)
