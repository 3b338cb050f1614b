#!/usr/bin/env tclsh
# ============================================================================
# reset_sim.tcl
# Four-state reset simulation of a netlist in Icarus
# ============================================================================
#
# Usage: tclsh scripts/reset_sim.tcl -netlist FILE.v|FILE.odb [-work FOLDER] [-macros FOLDER]
#                                    [-top MODULE] [-dma_beat N]

set here [file dirname [file normalize [info script]]]
source [file join $here gate_models.tcl]

set options [dict create \
  -netlist  "" \
  -work     build/reset_sim \
  -macros   tb/models \
  -top      pongola_kvc \
  -dma_beat 0]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts stderr "reset_sim: unknown option $name"
    exit 2
  }
  dict set options $name $value
}
if {![file exists [dict get $options -netlist]]} {
  puts stderr "reset_sim: netlist '[dict get $options -netlist]' not found"
  exit 2
}
set netlist [file normalize [dict get $options -netlist]]
set work    [file normalize [dict get $options -work]]
file mkdir $work
if {[file extension $netlist] eq ".odb"} {
  set netlist [database_netlist $netlist $work]
}

# ----------------------------------------------------------------------------
# Models and simulation
# ----------------------------------------------------------------------------
set models     [gate_models $netlist [file join $work models] [dict get $options -macros]]
set simulation [file join $work reset_sim.vvp]
set log        [file join $work reset_sim.log]
set compile    [file join $work compile.log]
set top        [dict get $options -top]
set dma_beat   [dict get $options -dma_beat]
if {[catch {exec iverilog -g2012 -o $simulation -s reset_sim -DRESET_SIM_TOP=$top -Preset_sim.DMA_BEAT=$dma_beat \
      [file join $here reset_sim.sv] $netlist {*}$models >& $compile}]} {
  puts "reset_sim: compilation failed, see $compile"
  exit 1
}
catch {exec vvp -n $simulation > $log 2>@1}

set channel [open $log r]
set output  [read $channel]
close $channel
puts -nonewline $output
if {![regexp -line {^RESET SIM PASS$} $output]} {
  puts "reset_sim: FAIL"
  exit 1
}
puts "reset_sim: PASS"
