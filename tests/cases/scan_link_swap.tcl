#!/usr/bin/env tclsh
# ============================================================================
# scan_link_swap.tcl
# Netlist with two scan chain links swapped
# ============================================================================
#
# Usage: tclsh tests/cases/scan_link_swap.tcl NETLIST CHAINS OUTPUT [CHAIN]
#
# Flops B and C in the middle of CHAIN trade places, so A-B-C-D becomes
# A-C-B-D. Length and inversion at scan_out stay the same, so only a check of
# the order finds it.

lassign $argv netlist chains output chain
if {$output eq ""} {
  puts stderr "usage: tclsh scan_link_swap.tcl NETLIST CHAINS OUTPUT \[CHAIN\]"
  exit 2
}
if {$chain eq ""} {
  set chain 0
}

# Chain members
set names   {}
set channel [open $chains r]
while {[gets $channel line] >= 0} {
  if {[regexp {^flop\s+(\d+)\s+(\d+)\s+(\S+)} $line -> number position name] && $number == $chain} {
    lappend names $name
  }
}
close $channel
if {[llength $names] < 4} {
  puts stderr "scan_link_swap: chain $chain has fewer than four flops"
  exit 1
}
set middle [expr {[llength $names] / 2 - 1}]
lassign [lrange $names $middle [expr {$middle + 2}]] flop_b flop_c flop_d

# SI pin of one instance
set channel [open $netlist r]
set text    [read $channel]
close $channel

proc scan_input {text name} {
  set start [string first "\\$name " $text]
  if {$start < 0} {
    set start [string first " $name (" $text]
  }
  if {$start < 0} {
    error "scan_link_swap: instance $name not in the netlist"
  }
  set end [string first ";" $text $start]
  if {![regexp -indices -start $start {\.SI\(\s*([^)]*?)\s*\)} $text match net] || [lindex $match 1] > $end} {
    error "scan_link_swap: instance $name has no SI pin"
  }
  return $net
}

# Rewire: C takes B's input, B takes D's, D takes C's
set net_b [scan_input $text $flop_b]
set net_c [scan_input $text $flop_c]
set net_d [scan_input $text $flop_d]
set name_b [string range $text {*}$net_b]
set name_c [string range $text {*}$net_c]
set name_d [string range $text {*}$net_d]

set edits [list \
  [list {*}$net_b $name_d] \
  [list {*}$net_c $name_b] \
  [list {*}$net_d $name_c]]
foreach edit [lsort -integer -index 0 -decreasing $edits] {
  lassign $edit first last net
  set text [string replace $text $first $last $net]
}

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "scan_link_swap: chain $chain positions $middle and [expr {$middle + 1}] swapped ($flop_b, $flop_c) in $output"
