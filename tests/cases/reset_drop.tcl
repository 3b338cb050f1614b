#!/usr/bin/env tclsh
# ============================================================================
# reset_drop.tcl
# Netlist with one reset port disconnected from its logic
# ============================================================================
#
# Usage: tclsh tests/cases/reset_drop.tcl NETLIST OUTPUT [PORT]
#
# Every pin on the port's net is left unconnected, as a reset net lost in the
# netlist would be. The reset synchronizer then samples an undriven input, so
# the domain's reset, and every output reset by it, stays unknown.

lassign $argv netlist output port
if {$output eq ""} {
  puts stderr "usage: tclsh reset_drop.tcl NETLIST OUTPUT \[PORT\]"
  exit 2
}
if {$port eq ""} {
  set port rst_n
}

set channel [open $netlist r]
set text    [read $channel]
close $channel

set count [regsub -all "(\\.\[A-Za-z0-9_\]+\\s*)\\(\\s*$port\\s*\\)" $text {\1()} text]
if {$count == 0} {
  puts stderr "reset_drop: no pin on net $port in $netlist"
  exit 1
}

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "reset_drop: $count pins on $port disconnected in $output"
