# ============================================================================
# nb8/flow/scripts/eco_drt.tcl
# Detailed routing of the derivative's ECO, again after DRT-1231
# ============================================================================
# In run r35 the ECO's detailed route stopped after 17 minutes with
# DRT-1231 (pin u_merge_unit.writeback_data[4] SI without an access point),
# on a net that the ECO had not changed. The cure: destroy the wires of the
# nets whose pins have no access point as well, and route again.
#
# Sourced by eco_apply.tcl and eco_route.tcl of this folder, this file
# replaces detailed_route. A route that stops with DRT-1231 has the pins
# named in its messages read back; their nets lose their wires, the database
# is written to ECO_OUTPUT's name with .retry<N>.odb, a request naming it is
# left in NB8_ECO_RETRY, and the session ends. The stage's session
# (eco.tcl of this folder) then runs eco_route.tcl on it, which routes it in
# a session of its own (the guides are in the database) and writes
# ECO_OUTPUT. Any other error, a DRT-1231 whose pin cannot be read back, or
# a third stop, ends the stage with an error.

if {![info exists ::env(NB8_ECO_ATTEMPT)]} {
    set ::env(NB8_ECO_ATTEMPT) 1
}
set ::nb8_eco_attempts 3

rename detailed_route ::nb8_released_detailed_route
proc detailed_route {args} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 [list ::nb8_released_detailed_route {*}$args]} message options]
    set output [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    set attempt $::env(NB8_ECO_ATTEMPT)
    set pin_names {}
    foreach {line pin_name} [regexp -all -inline -line {Pin (\S+) does not have access point} $output] {
        lappend pin_names $pin_name
    }
    if {$pin_names eq {}} {
        puts "nb8 eco: detailed route attempt $attempt stopped, not on DRT-1231"
        return -options $options $message
    }
    if {$attempt >= $::nb8_eco_attempts} {
        puts "nb8 eco: detailed route attempt $attempt stopped on DRT-1231 again; no further attempt"
        return -options $options $message
    }
    set block [ord::get_db_block]
    set destroyed 0
    foreach pin_name $pin_names {
        set slash [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
        set term_name [string range $pin_name [expr {$slash + 1}] end]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "nb8 eco: instance of pin $pin_name not found"
        }
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "nb8 eco: pin $pin_name has no net"
        }
        set net [$iterm getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
        puts "nb8 eco: pin $pin_name without access point, net [$net getName]"
    }
    puts "nb8 eco: detailed route attempt $attempt stopped on DRT-1231 at [llength $pin_names] pins; wires of $destroyed nets destroyed"
    set retry [file rootname $::env(ECO_OUTPUT)].retry$attempt.odb
    write_db $retry
    set channel [open $::env(NB8_ECO_RETRY) w]
    puts $channel $retry
    puts $channel [expr {$attempt + 1}]
    puts $channel $args
    close $channel
    # This session's router holds its memory until the process ends
    exit 0
}
