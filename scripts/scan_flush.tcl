#!/usr/bin/env tclsh
# ============================================================================
# scan_flush.tcl
# Shift simulation through every scan chain
# ============================================================================
#
# Usage: tclsh scripts/scan_flush.tcl -netlist FILE.v|FILE.odb -chains FILE
#                                     [-work FOLDER] [-macros FOLDER] [-seed N]
#                                     [-simulator verilator|icarus] [-top MODULE]

source [file join [file dirname [file normalize [info script]]] gate_models.tcl]

set options [dict create \
  -netlist   "" \
  -chains    "" \
  -work      build/scan_flush \
  -macros    tb/models \
  -seed      1 \
  -simulator verilator \
  -top       pongola_kvc]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts stderr "scan_flush: unknown option $name"
    exit 2
  }
  dict set options $name $value
}
foreach name {-netlist -chains} {
  if {![file exists [dict get $options $name]]} {
    puts stderr "scan_flush: $name '[dict get $options $name]' not found"
    exit 2
  }
}
set work [file normalize [dict get $options -work]]
set top  [dict get $options -top]
file mkdir $work

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
set netlist [file normalize [dict get $options -netlist]]
if {[file extension $netlist] eq ".odb"} {
  set netlist [database_netlist $netlist $work]
}

set channel [open $netlist r]
set text    [read $channel]
close $channel
if {![regexp "(?s)module\\s+$top\\s*\\(.*?endmodule" $text top_text]} {
  puts stderr "scan_flush: no module $top in $netlist"
  exit 1
}

# Top ports
set ports {}
foreach {match direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $top_text] {
  lappend ports [list $direction $msb $lsb $name]
}

# Scan flops in the netlist
set netlist_flops {}
foreach {match name} [regexp -all -inline -line {^\s*SDFH\S+\s+\\?(\S+)\s*\(} $top_text] {
  lappend netlist_flops $name
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
set lengths [dict create]
set members [dict create]
set channel [open [dict get $options -chains] r]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+\S+\s+(\d+)} $line -> chain scan_in scan_out length]} {
    if {$scan_in != $chain || $scan_out != $chain} {
      puts stderr "scan_flush: chain $chain is not between scan_in\[$chain\] and scan_out\[$chain\]"
      exit 1
    }
    dict set lengths $chain $length
  } elseif {[regexp {^flop\s+(\d+)\s+(\d+)\s+(\S+)} $line -> chain position name]} {
    if {![dict exists $members $chain]} {
      dict set members $chain {}
    }
    if {$position != [llength [dict get $members $chain]]} {
      puts stderr "scan_flush: chain $chain position $position out of order in the chain file"
      exit 1
    }
    dict lappend members $chain $name
  }
}
close $channel

set chain_count [dict size $lengths]
set listed      0
set longest     0
dict for {chain length} $lengths {
  if {![dict exists $members $chain] || [llength [dict get $members $chain]] != $length} {
    puts stderr "scan_flush: chain $chain does not list $length flops as its header says"
    exit 1
  }
  incr listed $length
  set longest [expr {max($longest, $length)}]
}

# Every scan flop of the netlist must sit in a chain
set chained [dict create]
dict for {chain names} $members {
  foreach name $names {
    dict set chained $name $chain
  }
}
set unlisted {}
foreach name $netlist_flops {
  if {![dict exists $chained $name]} {
    lappend unlisted $name
  }
}
if {[llength $netlist_flops] != $listed || [llength $unlisted] > 0} {
  puts stderr "scan_flush: the netlist has [llength $netlist_flops] scan flops, the chains list $listed"
  foreach name [lrange $unlisted 0 9] {
    puts stderr "scan_flush:   not in a chain: $name"
  }
  exit 1
}

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

# One load per bit of the position, so that every flop of a chain is loaded
# with a code of its own position and a flop in another place always shows.
set loads 1
while {(1 << $loads) < $longest} {
  incr loads
}

# Ports in shift mode, both clocks at 100 MHz
set declarations {}
set connections  {}
foreach port $ports {
  lassign $port direction msb lsb name
  set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
  switch -glob -- "$direction $name" {
    "input clk" -
    "input apb_clk" {
      lappend declarations "  reg $range$name = 1'b0;"
    }
    "input scan_en" -
    "input rst_n" -
    "input apb_rst_n" {
      lappend declarations "  reg $range$name = '1;"
    }
    "input *" {
      lappend declarations "  reg $range$name = '0;"
    }
    default {
      lappend declarations "  wire $range$name;"
    }
  }
  lappend connections "    .$name ($name)"
}

# Chain lengths and one check per flop
set lengths {}
set checks  {}
dict for {chain names} $members {
  lappend lengths "    length\[$chain\] = [llength $names];"
  set position 0
  foreach name $names {
    lappend checks "    check_flop($chain, $position, dut.[verilog_name $name].QN, \"$name\");"
    incr position
  }
}

set template {`timescale 1ns / 1ps

module scan_flush_tb;
  localparam integer CHAINS = @CHAINS@;
  localparam integer CYCLES = @CYCLES@;
  localparam integer LOADS  = @LOADS@;

@DECLARATIONS@

  always #5 clk     = ~clk;
  always #5 apb_clk = ~apb_clk;

  @TOP@ dut (
@CONNECTIONS@
  );

  reg     [CHAINS-1:0] pattern [1:(LOADS+1)*CYCLES];
  integer              length      [0:CHAINS-1];
  integer              flop_errors [0:CHAINS-1];
  integer              port_errors [0:CHAINS-1];
  integer              seed;
  integer              chain;
  integer              cycle;
  integer              load;
  integer              position;
  integer              total;

  // Flop at position p after cycle k holds scan_in of cycle k-p, inverted p+1 times
  task automatic check_flop(input integer chain, input integer position, input logic value, input string name);
    logic expected;
    expected = pattern[cycle - position][chain] ^ ((position + 1) % 2);
    if (value !== expected) begin
      if (flop_errors[chain] < 5)
        $display("MISMATCH chain %0d position %0d %s holds %b, expected %b after load %0d", chain, position, name, value, expected, load);
      flop_errors[chain] = flop_errors[chain] + 1;
    end
  endtask

  task automatic check_port(input integer chain, input integer cycle, input logic value);
    logic expected;
    expected = pattern[cycle - length[chain] + 1][chain] ^ (length[chain] % 2);
    if (value !== expected) begin
      if (port_errors[chain] < 5)
        $display("MISMATCH chain %0d scan_out at cycle %0d is %b, expected %b", chain, cycle, value, expected);
      port_errors[chain] = port_errors[chain] + 1;
    end
  endtask

  task automatic check_flops;
@CHECKS@
  endtask

  // Random fill, then the code of each position where the load ends
  initial begin
    seed = @SEED@;
@LENGTHS@
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      flop_errors[chain] = 0;
      port_errors[chain] = 0;
    end
    for (cycle = 1; cycle <= (LOADS + 1) * CYCLES; cycle = cycle + 1)
      pattern[cycle] = $random(seed);
    for (load = 0; load < LOADS; load = load + 1)
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        for (position = 0; position < length[chain]; position = position + 1)
          pattern[(load + 1) * CYCLES - position][chain] = ((position >> load) & 1) ^ ((position + 1) % 2);

    // Shift, checking every scan_out each cycle and every flop after each load
    load = 0;
    for (cycle = 1; cycle <= (LOADS + 1) * CYCLES; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      @(posedge clk);
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (cycle >= length[chain])
          check_port(chain, cycle, scan_out[chain]);
      if (cycle % CYCLES == 0 && load < LOADS) begin
        check_flops;
        load = load + 1;
      end
      @(negedge clk);
    end

    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %2d  length %6d  flop errors %6d  scan_out errors %6d", chain, length[chain], flop_errors[chain], port_errors[chain]);
      total = total + flop_errors[chain] + port_errors[chain];
    end
    if (total == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL");
    $finish;
  end
endmodule
}

set bench   [file join $work scan_flush_tb.sv]
set channel [open $bench w]
puts $channel [string map [list \
  @CHAINS@       $chain_count \
  @CYCLES@       $longest \
  @LOADS@        $loads \
  @SEED@         [dict get $options -seed] \
  @TOP@          $top \
  @DECLARATIONS@ [join $declarations \n] \
  @CONNECTIONS@  [join $connections ",\n"] \
  @LENGTHS@      [join $lengths \n] \
  @CHECKS@       [join $checks \n]] $template]
close $channel

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Verilator builds a 50,000-cell netlist in a few minutes and shifts through
# it in a second, where Icarus takes about 20 minutes. Its C++ is compiled
# without optimization, which is quicker overall. Verilator has no X, so a
# floating SI reads as a constant, which the position codes still expose.
set models    [gate_models $netlist [file join $work models] [dict get $options -macros]]
set log       [file join $work scan_flush.log]
set compile   [file join $work compile.log]
set simulator [dict get $options -simulator]
switch -- $simulator {
  verilator {
    set build [file join $work verilator]
    set command [list verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      --top-module scan_flush_tb -Mdir $build -j 2 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      $bench $netlist {*}$models]
    set run [list [file join $build Vscan_flush_tb]]
  }
  icarus {
    set simulation [file join $work scan_flush.vvp]
    set command [list iverilog -g2012 -o $simulation -s scan_flush_tb $bench $netlist {*}$models]
    set run [list vvp -n $simulation]
  }
  default {
    puts stderr "scan_flush: unknown simulator $simulator"
    exit 2
  }
}
if {[catch {exec {*}$command >& $compile}]} {
  puts "scan_flush: $simulator build failed, see $compile"
  exit 1
}
catch {exec {*}$run > $log 2>@1}

set channel [open $log r]
set output  [read $channel]
close $channel
puts -nonewline $output
puts "scan_flush: $chain_count chains, $listed scan flops, longest chain $longest, $loads loads"
if {![regexp -line {^SCAN FLUSH PASS$} $output]} {
  puts "scan_flush: FAIL"
  exit 1
}
puts "scan_flush: PASS"
