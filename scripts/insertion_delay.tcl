#!/usr/bin/env tclsh
# ============================================================================
# insertion_delay.tcl
# Clock insertion delay of clk and apb_clk from a database
# ============================================================================
#
# Usage: tclsh scripts/insertion_delay.tcl -odb FILE -sdc FILE [-spef FILE] [-corner SS|FF]
#                                         [-limit PS] [-report FILE] [-work FOLDER]

# ----------------------------------------------------------------------------
# Options, then OpenROAD
# ----------------------------------------------------------------------------
# Under tclsh the options go to OpenROAD through the environment, and this
# file runs again inside it.
if {[info commands read_db] eq ""} {
  set options [dict create -odb "" -sdc "" -spef "" -corner SS -limit 350 \
    -report build/insertion_delay/insertion_delay.rpt -work build/insertion_delay]
  foreach {name value} $argv {
    if {![dict exists $options $name]} {
      puts stderr "insertion_delay: unknown option $name"
      exit 2
    }
    dict set options $name $value
  }
  if {[dict get $options -corner] ni {SS FF}} {
    puts stderr "insertion_delay: -corner must be SS or FF"
    exit 2
  }
  foreach name {-odb -sdc} {
    if {![file exists [dict get $options $name]]} {
      puts stderr "insertion_delay: $name '[dict get $options $name]' not found"
      exit 2
    }
  }
  dict for {name value} $options {
    set ::env(INSERTION_[string toupper [string range $name 1 end]]) $value
  }
  if {[catch {exec openroad -exit -no_init -no_splash [file normalize [info script]] >@ stdout 2>@ stderr}]} {
    exit 1
  }
  exit 0
}

set platform  [file join $::env(FLOW_HOME) platforms asap7]
set libraries [file join $platform lib NLDM]
set clock     clk
set corner    $::env(INSERTION_CORNER)
set limit     $::env(INSERTION_LIMIT)

read_db $::env(INSERTION_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Liberty of one corner for the flavors and macros in the database
# ----------------------------------------------------------------------------
set flavors {}
set macros  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor] && $flavor ni $flavors} {
    lappend flavors $flavor
  }
  if {[$inst isBlock] && $master ni $macros} {
    lappend macros $master
  }
}
# The kit's multi-bit flop libraries (*_FAKE.lib) are not read, as in the flow
foreach flavor $flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach liberty [glob -directory $libraries asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*] {
      read_liberty $liberty
    }
  }
}
foreach macro $macros {
  read_liberty [file join $libraries $macro.lib]
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# Derates come off, so the figures are the nominal latency that the clock
# owner balances against.
read_sdc $::env(INSERTION_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

# Layer resistance and capacitance: the flow's own settings where they exist
set layer_rc [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts set_rc.tcl]
if {![file exists $layer_rc]} {
  set layer_rc [file join $platform setRC.tcl]
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $platform
}
source $layer_rc

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$::env(INSERTION_SPEF) ne ""} {
  read_spef $::env(INSERTION_SPEF)
  set parasitics "read from [file tail $::env(INSERTION_SPEF)]"
} elseif {$routed} {
  # Timing reads extracted parasitics only through a SPEF
  file mkdir $::env(INSERTION_WORK)
  set spef [file join $::env(INSERTION_WORK) extracted.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routing (OpenRCX)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Latency to every register and macro clock pin
# ----------------------------------------------------------------------------
# Latency of each register on a clock, by instance name, macros left out
proc register_latencies {clock} {
  set latencies [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} {
      dict set latencies [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
    }
  }
  return $latencies
}

set core_latencies [register_latencies $clock]
set groups      [dict create registers [dict values $core_latencies] macros {}]
set macro_lines {}
foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  if {[llength $pin] != 1 || ![get_property $pin is_clock]} {
    puts "insertion_delay: the clock pin of [get_full_name $cell] is not reached by clock $clock"
    exit 1
  }
  dict lappend groups macros [get_property $pin arrival_max_rise]
  lappend macro_lines [format "  %-44s %8.1f ps" [get_full_name $cell] [get_property $pin arrival_max_rise]]
}
dict set groups all [concat [dict get $groups registers] [dict get $groups macros]]

# OpenSTA passes no edge through a clock gate whose enable is held at 1, so
# registers behind one go unclocked here and are counted apart
set unclocked [expr {[llength [all_registers]] - [llength [all_registers -clock [all_clocks]]]}]
if {[llength [dict get $groups registers]] == 0} {
  puts "insertion_delay: no register on clock $clock"
  exit 1
}

# ----------------------------------------------------------------------------
# Port registers by interface
# ----------------------------------------------------------------------------
# A port register is a register whose data, enable or scan input an input
# port reaches, or whose output reaches an output port, through any logic.
# Case analysis is ignored in the trace, so the scan inputs count in func too.
# scan_en reaches every scan flop and is left out. Clock gate enables on port
# paths are not registers and are not counted.
proc port_registers {latencies ports} {
  set inputs  {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }

  set found [dict create]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs all] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $latencies $cell]} {
        dict set found $cell [dict get $latencies $cell]
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs all] {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $latencies $cell]} {
        dict set found $cell [dict get $latencies $cell]
      }
    }
  }
  return [dict values $found]
}

set apb_clock     apb_clk
set apb_latencies [register_latencies $apb_clock]

set core_scan {}
set apb_scan  {}
for {set chain 0} {$chain < 16} {incr chain} {
  set ports [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
  if {$chain < 15} {
    lappend core_scan {*}$ports
  } else {
    lappend apb_scan {*}$ports
  }
}
set apb_ports [get_ports -filter "name != $apb_clock && name != apb_rst_n" apb_*]

set port_groups [dict create]
dict set port_groups $clock write [port_registers $core_latencies [get_ports wr_*]]
dict set port_groups $clock read  [port_registers $core_latencies [get_ports rd_*]]
dict set port_groups $clock DMA   [port_registers $core_latencies [get_ports dma_*]]
dict set port_groups $clock scan  [port_registers $core_latencies $core_scan]
dict set port_groups $apb_clock registers [dict values $apb_latencies]
dict set port_groups $apb_clock APB       [port_registers $apb_latencies $apb_ports]
dict set port_groups $apb_clock scan      [port_registers $apb_latencies $apb_scan]

# ----------------------------------------------------------------------------
# Built tree
# ----------------------------------------------------------------------------
# Before clock tree synthesis one net reaches thousands of clock pins, and its
# latency says nothing about the tree, so such a database is refused.
set largest_leaf 100
set leaf_sinks   [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
  dict incr leaf_sinks [get_full_name [get_nets -of_objects $pin]]
}
set widest_net  ""
set widest_size 0
dict for {net count} $leaf_sinks {
  if {$count > $widest_size} {
    set widest_net  $net
    set widest_size $count
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set worst   [tcl::mathfunc::max {*}[dict get $groups all]]
set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
set tree    [expr {$widest_size <= $largest_leaf ? "built" : "not built"}]
if {$tree ne "built"} {
  set verdict FAIL
}

# One table row: count, least, mean and largest
proc statistics_row {label values} {
  if {[llength $values] == 0} {
    return [format "%-14s %8d %10s %10s %10s" $label 0 - - -]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%-14s %8d %10.1f %10.1f %10.1f" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set corner_names [dict create SS "SS, 0.63 V, 100 C" FF "FF, 0.77 V, 0 C"]
set header       [format "%-14s %8s %10s %10s %10s" Sinks Count "Min (ps)" "Mean (ps)" "Max (ps)"]
set port_header  [format "%-14s %8s %10s %10s %10s" Interface Count "Min (ps)" "Mean (ps)" "Max (ps)"]

set lines {}
lappend lines "Core clock insertion delay"
lappend lines ""
lappend lines [format "%-12s %s" Design      [$block getName]]
lappend lines [format "%-12s %s" Database    $::env(INSERTION_ODB)]
lappend lines [format "%-12s %s" Constraints $::env(INSERTION_SDC)]
set cells [join [lmap flavor $flavors {string cat $flavor VT}] {, }]
lappend lines [format "%-12s %s" Corner      "[dict get $corner_names $corner], $cells cells, macros from their typical-only view, no derate"]
lappend lines [format "%-12s %s" Parasitics  $parasitics]
lappend lines [format "%-12s %s" Clock       "$clock, rising edge, propagated, from port $clock"]
lappend lines [format "%-12s %s" Driver      "the constraints' driving cell on every input, the clock ports included"]
lappend lines ""
lappend lines $header
foreach group {registers macros all} {
  lappend lines [statistics_row $group [dict get $groups $group]]
}
lappend lines ""
lappend lines "Macro clock pins"
lappend lines {*}[lsort $macro_lines]
lappend lines ""
lappend lines "Port registers on $clock, by interface (scan: chains 0 to 14)"
lappend lines $port_header
dict for {group values} [dict get $port_groups $clock] {
  lappend lines [statistics_row $group $values]
}
lappend lines ""
lappend lines "APB clock $apb_clock, rising edge, propagated, from port $apb_clock (scan: chain 15)"
lappend lines $header
dict for {group values} [dict get $port_groups $apb_clock] {
  lappend lines [statistics_row $group $values]
}
lappend lines ""
lappend lines "Registers that no clock reaches in timing (not in the table): $unclocked"
lappend lines "Clock tree $tree: the widest leaf net $widest_net drives $widest_size register clock pins (at most $largest_leaf)"
lappend lines [format "Limit %s ps, largest latency %.1f ps: %s" $limit $worst \
  [expr {$worst <= $limit ? "within the limit" : "over the limit"}]]
lappend lines "Verdict: $verdict"

file mkdir [file dirname $::env(INSERTION_REPORT)]
set channel [open $::env(INSERTION_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "insertion_delay: report written to $::env(INSERTION_REPORT)"

if {$verdict ne "PASS"} {
  exit 1
}
