# ============================================================================
# scan_swap.tcl
# Plain flops replaced by scan flops after floorplan
# ============================================================================

source [file join [file dirname [info script]] scan_nets.tcl]

# Synchronizer flops (kvc_reset_sync and kvc_sync2 instances) keep their plain
# cell and stay out of every chain, so that each stage feeds only the next.
# Names are matched with '.' between levels, whether the netlist is flat or not.
set synchronizer_patterns {
  u_core_reset.*
  u_apb_slave.u_reset_sync.*
  u_apb_slave.u_sync.*
  u_cfg_bridge.u_req_sync.*
}
set reset_ports {rst_n apb_rst_n}

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Plain flops by query
# ----------------------------------------------------------------------------
set scan_flops         {}
set synchronizer_flops {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ DFFHQNx*"] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set kept 0
  foreach pattern $synchronizer_patterns {
    if {[string match $pattern [string map {\\ {} / .} $name]]} {
      set kept 1
    }
  }
  if {$kept} {
    lappend synchronizer_flops $inst
  } else {
    lappend scan_flops $inst
  }
}

set leftover [get_cells -quiet -hierarchical -filter "ref_name =~ DFFHQx*"]
if {[llength $leftover] > 0} {
  error "scan_swap: [llength $leftover] DFFHQx flops have no scan twin, keep DFFHQx4 out of synthesis"
}

# ----------------------------------------------------------------------------
# Synchronizer check
# ----------------------------------------------------------------------------
# A flop whose D comes straight from a reset port or from a flop of the other
# clock is a synchronizer's first stage. One that the patterns missed would
# end up in a chain, so the swap stops.
set missed {}
foreach inst $scan_flops {
  lassign [straight_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port" && [$source getName] in $reset_ports} {
    lappend missed "[$inst getName] samples [$source getName]"
  }
  if {$kind eq "pin" && [string match DFF* [[[$source getInst] getMaster] getName]]} {
    set from [clock_source [[[$source getInst] findITerm CLK] getNet]]
    set to   [clock_source [[$inst findITerm CLK] getNet]]
    if {$from ne $to} {
      lappend missed "[$inst getName] samples [[$source getInst] getName] from $from"
    }
  }
}
if {[llength $missed] > 0} {
  foreach line $missed {
    puts "scan_swap: crossing into a flop outside the synchronizer patterns: $line"
  }
  error "scan_swap: [llength $missed] synchronizer first stages are not matched by synchronizer_patterns"
}

# ----------------------------------------------------------------------------
# Swap to SDFH of like drive
# ----------------------------------------------------------------------------
# SDFH has two pins more than DFFHQN, so swapMaster refuses it. Each flop is
# rebuilt under its own name with its own nets instead. SI is tied to the
# flop's own QN until the chains are stitched after global placement.
set swapped [dict create]
foreach inst $scan_flops {
  set name   [$inst getName]
  set plain  [[$inst getMaster] getName]
  set master [$db findMaster [string map {DFFHQNx SDFHx} $plain]]
  if {$master eq "NULL"} {
    error "scan_swap: no scan twin for $plain"
  }

  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[$iterm getNet] ne "NULL" && $type ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block "${name}_scan_out"]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]

  dict incr swapped [$master getName]
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
puts "scan_swap: [llength $scan_flops] flops swapped to scan flops"
dict for {master count} $swapped {
  puts [format "scan_swap:   %-24s %6d" $master $count]
}
puts "scan_swap: [llength $synchronizer_flops] synchronizer flops kept plain"
foreach inst $synchronizer_flops {
  puts [format "scan_swap:   %-24s %s" [[$inst getMaster] getName] [$inst getName]]
}
