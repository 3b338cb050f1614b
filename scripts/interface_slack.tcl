#!/usr/bin/env tclsh
# ============================================================================
# interface_slack.tcl
# Worst setup and hold slack of each interface's ports
# ============================================================================
#
# Usage: tclsh scripts/interface_slack.tcl -odb FILE -sdc FILE -spef FILE -corner SS|TT|FF
#                                         [-report FILE]

# ----------------------------------------------------------------------------
# Options, then OpenROAD
# ----------------------------------------------------------------------------
if {[info commands read_db] eq ""} {
  set options [dict create -odb "" -sdc "" -spef "" -corner SS -report build/interface_slack/interface_slack.rpt]
  foreach {name value} $argv {
    if {![dict exists $options $name]} {
      puts stderr "interface_slack: unknown option $name"
      exit 2
    }
    dict set options $name $value
  }
  if {[dict get $options -corner] ni {SS TT FF}} {
    puts stderr "interface_slack: -corner must be SS, TT or FF"
    exit 2
  }
  foreach name {-odb -sdc -spef} {
    if {![file exists [dict get $options $name]]} {
      puts stderr "interface_slack: $name '[dict get $options $name]' not found"
      exit 2
    }
  }
  dict for {name value} $options {
    set ::env(INTERFACE_[string toupper [string range $name 1 end]]) $value
  }
  if {[catch {exec openroad -exit -no_init -no_splash [file normalize [info script]] >@ stdout 2>@ stderr}]} {
    exit 1
  }
  exit 0
}

set platform  [file join $::env(FLOW_HOME) platforms asap7]
set libraries [file join $platform lib NLDM]
set corner    $::env(INTERFACE_CORNER)

read_db $::env(INTERFACE_ODB)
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

read_sdc $::env(INTERFACE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(INTERFACE_SPEF)

# ----------------------------------------------------------------------------
# Worst path of each interface, in and out, setup and hold
# ----------------------------------------------------------------------------
set interfaces {
  write        {wr_*}
  read_request {rd_req_*}
  read_response {rd_rsp_*}
  dma_request  {dma_req_*}
  dma_response {dma_rsp_*}
  apb          {apb_p*}
}

proc worst_path {from_to ports delay} {
  set paths [find_timing_paths $from_to $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return [list "-" "-" "-"]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [expr {[get_property $path slack] * 1.0}]] \
               [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

file mkdir [file dirname $::env(INTERFACE_REPORT)]
set report [open $::env(INTERFACE_REPORT) w]
puts $report "Interface slack at $corner, mode constraints [file tail $::env(INTERFACE_SDC)], parasitics [file tail $::env(INTERFACE_SPEF)] (ps)"
puts $report [format "%-14s %-4s %-5s %8s  %s" interface side check slack "startpoint -> endpoint"]
foreach {interface pattern} $interfaces {
  set inputs  [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  foreach {side ports from_to} [list in $inputs -from out $outputs -to] {
    if {[llength $ports] == 0} {
      continue
    }
    foreach {check delay} {setup max hold min} {
      lassign [worst_path $from_to $ports $delay] slack start end
      puts $report [format "%-14s %-4s %-5s %8s  %s -> %s" $interface $side $check $slack $start $end]
    }
  }
}
close $report
puts "interface_slack: report written to $::env(INTERFACE_REPORT)"
