# ============================================================================
# eco1_layout.tcl
# ECO 1 applied to the released layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO1_INPUT)] [file tail $::env(ECO1_INPUT_SDC)]
source [file join $::env(FLOW_DIR) hooks pre_global_route.tcl]
source [file join [file dirname [file normalize [info script]]] eco1_keepout.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set log   [open $::env(ECO1_CHANGES) w]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1_layout: instance $name not found"
  }
  return $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_filler {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Patch file
# ----------------------------------------------------------------------------
# Names keep their escaped brackets, so lines are split on tabs alone
set removals  {}
set registers {}
set cells     {}
set reconnects {}
set net_names {}
set channel [open $::env(ECO1_PATCH) r]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    net       { lappend net_names [lindex $fields 1] }
    remove    { lappend removals [lindex $fields 1] }
    register  { lappend registers [lrange $fields 1 end] }
    cell      { lappend cells [lrange $fields 1 end] }
    reconnect { lappend reconnects [lrange $fields 1 end] }
    default   { error "eco1_layout: cannot read '$line'" }
  }
}
close $channel
puts "eco1_layout: [llength $cells] cells and [llength $registers] registers to add, [llength $removals] to remove"

global_route -start_incremental

# Nets whose pins change are routed again
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

# ----------------------------------------------------------------------------
# Released cells left without loads
# ----------------------------------------------------------------------------
set removed_sites {}
foreach name $removals {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend removed_sites [inst_center $inst]
  puts $log "removed\t$name\t[[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# New nets and cells
# ----------------------------------------------------------------------------
proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

foreach name $net_names {
  net_named $name
}

# The clock nets of the released counters, those with five counter
# registers or more, each with the new registers that it takes
set counter_registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_register_file\.(counter|g_counter|events)} [$inst getName]]} {
    dict incr counter_registers [[[$inst findITerm CLK] getNet] getName]
  }
}
set counter_leaves [dict create]
dict for {leaf count} $counter_registers {
  if {$count >= 5} {
    dict set counter_leaves $leaf 0
  }
}

proc leaf_driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  error "eco1_layout: clock net [$net getName] has no driver"
}

set new_insts {}
set anchors   [dict create]
foreach entry $registers {
  set pins [lassign $entry name master_name anchor_name]
  set anchor [find_inst $anchor_name]
  set inst   [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach pin $pins {
    regexp {^([^=]+)=(.*)$} $pin -> pin_name net_name
    [$inst findITerm $pin_name] connect [net_named $net_name]
  }
  # Scan enable from the released register of the same function, and the
  # clock from the counters' leaf that has taken the fewest new registers,
  # the nearest among those
  set net [[$anchor findITerm SE] getNet]
  [$inst findITerm SE] connect $net
  touch $net
  lassign [inst_center $anchor] anchor_x anchor_y
  set best {}
  dict for {leaf count} $counter_leaves {
    lassign [leaf_driver_center [$block findNet $leaf]] leaf_x leaf_y
    set cost [list $count [expr {abs($leaf_x - $anchor_x) + abs($leaf_y - $anchor_y)}]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 1 0] ||
        ([lindex $cost 0] == [lindex $best 1 0] && [lindex $cost 1] < [lindex $best 1 1])} {
      set best [list $leaf $cost]
    }
  }
  set leaf [lindex $best 0]
  dict incr counter_leaves $leaf
  set clock_net [$block findNet $leaf]
  [$inst findITerm CLK] connect $clock_net
  touch $clock_net

  # Placed beside the register of that leaf nearest to the anchor, so that
  # the leaf's wire stays short: beside the anchor, on another leaf, the
  # clock-pin slew reached 73 ps at TT (run r21)
  set beside {}
  set beside_distance 0
  foreach iterm [$clock_net getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isOutputSignal] || $sink eq $inst || [lsearch -exact $new_insts $sink] >= 0} {
      continue
    }
    lassign [inst_center $sink] sink_x sink_y
    set distance [expr {abs($sink_x - $anchor_x) + abs($sink_y - $anchor_y)}]
    if {$beside eq "" || $distance < $beside_distance} {
      set beside $sink
      set beside_distance $distance
    }
  }
  dict set anchors $name $beside
  lappend new_insts $inst
  puts $log "added\t$name\t$master_name\tclock $leaf, beside [$beside getName]"
}

foreach entry $cells {
  set pins [lassign $entry name master_name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1_layout: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach pin $pins {
    regexp {^([^=]+)=(.*)$} $pin -> pin_name net_name
    set net [net_named $net_name]
    [$inst findITerm $pin_name] connect $net
    touch $net
  }
  lappend new_insts $inst
  puts $log "added\t$name\t$master_name"
}

foreach entry $reconnects {
  lassign $entry name pin_name net_name
  set iterm [[find_inst $name] findITerm $pin_name]
  touch [$iterm getNet]
  $iterm disconnect
  set net [net_named $net_name]
  $iterm connect $net
  touch $net
  puts $log "reconnected\t$name/$pin_name\t$net_name"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each new register joins one of the core chains 0 to 14, shortest first,
# after the member nearest to it
set chain_members [dict create]
set chain_header  {}
set channel [open $::env(ECO1_CHAINS) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^flop\s+(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position name]} {
    dict lappend chain_members $chain $name
  } elseif {[regexp {^chain\s} $line]} {
    lappend chain_header $line
  }
}
close $channel

proc chain_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco1_layout: chain member $name not found"
  }
  return $inst
}

# Each new register goes in front of the nearest member of a shortest chain,
# one on its own clock net where one lies within scan_near. The link into
# the register is the member's old one, hold fix included, and the member
# takes the register's output through a delay cell beside it: one leaf's
# wire alone gave 5.5 ps of hold miss at FF (run r20). The chains are columns
# across the core, so to keep them balanced most links cross it: a link
# longer than scan_near gets repeaters at most scan_span apart, since one
# buffer at each end left 0.67 ns of slew over 200 um (run r20).
# HB2xp67 left 3.4 and 4.9 ps of hold misses at FF on two links (run r21)
set scan_delay_master  [$db findMaster HB4xp67_ASAP7_75t_L]
set scan_buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set scan_near          [expr {20 * $dbu}]
set scan_span          [expr {35 * $dbu}]
set new_registers [lmap entry $registers {lindex $entry 0}]
set scan_cell_count 0
set pinned [dict create]

proc scan_cell {master stem input output_name xy} {
  global block scan_cell_count new_insts pinned
  set cell [odb::dbInst_create $block $master ${stem}_$scan_cell_count]
  set net  [odb::dbNet_create $block ${output_name}_$scan_cell_count]
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $net
  dict set pinned [$cell getName] $xy
  lappend new_insts $cell
  touch $input
  touch $net
  incr scan_cell_count
  return $net
}

# Repeaters from one point to another, the first at the start, then one
# every scan_span at most; the net into the last one's load is returned
proc scan_repeaters {input from to length} {
  global scan_buffer_master scan_span
  set count [expr {int(ceil(double($length) / $scan_span))}]
  lassign $from from_x from_y
  lassign $to to_x to_y
  for {set step 0} {$step < $count} {incr step} {
    set fraction [expr {double($step) / $count}]
    set xy [list [expr {round($from_x + $fraction * ($to_x - $from_x))}] \
                 [expr {round($from_y + $fraction * ($to_y - $from_y))}]]
    set input [scan_cell $scan_buffer_master eco1_scan_buffer $input eco1_scan_link $xy]
  }
  return $input
}

foreach name $new_registers {
  set inst      [find_inst $name]
  set clock_net [[$inst findITerm CLK] getNet]
  set anchor    [dict get $anchors $name]
  lassign [inst_center $anchor] x y

  set shortest 1000000
  for {set chain 0} {$chain < 15} {incr chain} {
    set shortest [expr {min($shortest, [llength [dict get $chain_members $chain]])}]
  }
  set best {}
  set best_cost 0
  for {set chain 0} {$chain < 15} {incr chain} {
    set members [dict get $chain_members $chain]
    if {[llength $members] != $shortest} {
      continue
    }
    for {set position 0} {$position < [llength $members]} {incr position} {
      set member [chain_inst [lindex $members $position]]
      lassign [inst_center $member] member_x member_y
      set cost [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {[[$member findITerm CLK] getNet] ne $clock_net} {
        set cost [expr {$cost + $scan_near}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best [list $chain $position]
        set best_cost $cost
      }
    }
  }
  lassign $best chain position
  set members   [dict get $chain_members $chain]
  set member    [chain_inst [lindex $members $position]]
  set member_si [$member findITerm SI]
  set link      [$member_si getNet]
  set output    [[$inst findITerm QN] getNet]
  lassign [inst_center $member] member_x member_y
  set length [expr {abs($member_x - $x) + abs($member_y - $y)}]
  set far    [expr {$length > $scan_near}]
  $member_si disconnect
  touch $link
  touch $output

  set member_xy [inst_center $member]
  set anchor_xy [inst_center $anchor]
  if {$far} {
    set link   [scan_repeaters $link $member_xy $anchor_xy $length]
    set output [scan_repeaters $output $anchor_xy $member_xy $length]
  }
  [$inst findITerm SI] connect $link
  set output [scan_cell $scan_delay_master eco1_scan_delay $output eco1_scan_delayed $member_xy]
  $member_si connect $output

  dict set chain_members $chain [linsert $members $position [$inst getName]]
  puts $log [format "scan\t%s\tchain %d before %s, %.1f um, %s" $name $chain [lindex $members $position] \
                 [expr {$length / double($dbu)}] [expr {$far ? "repeated both ways" : "near"}]]
}

set channel [open $::env(ECO1_CHAINS_OUT) w]
puts $channel "# Scan chain order from scan_in to scan_out after ECO 1, written by eco1_layout.tcl"
puts $channel "# chain  index  scan_in  scan_out  domain  length"
foreach line $chain_header {
  regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\d+$} $line -> chain scan_in scan_out domain
  puts $channel [format "chain %2d %s %s %-8s %6d" $chain $scan_in $scan_out $domain [llength [dict get $chain_members $chain]]]
}
puts $channel "# flop  chain  position  instance"
dict for {chain members} $chain_members {
  set position 0
  foreach name $members {
    puts $channel [format "flop %2d %6d %s" $chain $position [string map {\\ {}} $name]]
    incr position
  }
}
close $channel

# ----------------------------------------------------------------------------
# Placement on filler and decap sites
# ----------------------------------------------------------------------------
# Target: the mean of the connected released cells, in a few rounds so that
# new cells driven by new cells follow them
set targets [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm getMTerm] eq ""} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $targets [$other_inst getName]]} {
          lassign [dict get $targets [$other_inst getName]] other_x other_y
        } elseif {[lsearch -exact $new_insts $other_inst] < 0} {
          lassign [inst_center $other_inst] other_x other_y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $other_x}]
        set sum_y [expr {$sum_y + $other_y}]
        incr count
      }
    }
    if {[dict exists $pinned [$inst getName]]} {
      dict set targets [$inst getName] [dict get $pinned [$inst getName]]
      continue
    }
    if {[dict exists $anchors [$inst getName]]} {
      lassign [inst_center [dict get $anchors [$inst getName]]] anchor_x anchor_y
      set sum_x [expr {$sum_x + 4 * $anchor_x}]
      set sum_y [expr {$sum_y + 4 * $anchor_y}]
      incr count 4
    }
    if {$count > 0} {
      dict set targets [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Fillers and decaps by row, in x order
set row_height 0
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    lassign [$inst getLocation] x y
    dict lappend fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    set row_height [[$inst getMaster] getHeight]
  }
}
dict for {y entries} $fillers {
  dict set fillers $y [lsort -integer -index 0 $entries]
}

# Each new cell takes the nearest run of abutting fillers and decaps wide
# enough for it and one site on each side. The run is removed and the rest
# of it filled again at the end.
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set removed_fillers {}
foreach inst $new_insts {
  set name [$inst getName]
  lassign [dict get $targets $name] target_x target_y
  set needed [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
  set best {}
  set best_cost 0
  dict for {y entries} $fillers {
    if {abs($y - $target_y) > 12 * $row_height} {
      continue
    }
    set count [llength $entries]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $entries $first] run_start run_end
      set last $first
      while {$run_end - $run_start < $needed && $last + 1 < $count} {
        lassign [lindex $entries [expr {$last + 1}]] next_start next_end
        if {$next_start != $run_end} {
          break
        }
        incr last
        set run_end $next_end
      }
      if {$run_end - $run_start < $needed} {
        continue
      }
      set cost [expr {abs($run_start + $site_width - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $y $first $last $run_start]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "eco1_layout: no filler run near $name"
  }
  lassign $best y first last run_start
  set entries [dict get $fillers $y]
  set orient [[lindex [lindex $entries $first] 2] getOrient]
  for {set index $first} {$index <= $last} {incr index} {
    set filler [lindex [lindex $entries $index] 2]
    lappend removed_fillers "[$filler getName] [[$filler getMaster] getName]"
    odb::dbInst_destroy $filler
  }
  dict set fillers $y [lreplace $entries $first $last]
  $inst setOrient $orient
  $inst setLocation [expr {$run_start + $site_width}] $y
  $inst setPlacementStatus PLACED
  puts $log [format "placed\t%s\t%.3f %.3f\t%.1f um from target" $name [expr {($run_start + $site_width) / double($dbu)}] \
                 [expr {$y / double($dbu)}] [expr {$best_cost / double($dbu)}]]
}
foreach entry $removed_fillers {
  puts $log "filler\t$entry"
}
puts "eco1_layout: [llength $new_insts] cells placed on the sites of [llength $removed_fillers] fillers and decaps"

global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set destroyed 0
set emptied 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco1_layout: [dict size $touched] nets touched, wires of $destroyed destroyed, $emptied nets without pins removed"
puts $log "nets_touched\t[dict size $touched]"

global_route -end_incremental
write_db $::env(ECO1_PLACED)

# Free tracks beside the input port nets are kept out during routing
lassign [keepout_create $block {M4 M5 M6 M7}] keepout keepout_length keepout_nets
puts $log [format "keepout\t%d obstructions\t%.1f um\t%d input port nets" [llength $keepout] \
               [expr {$keepout_length / double($dbu)}] $keepout_nets]

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco1_layout: the design has unrouted nets after detailed routing"
}
keepout_remove $keepout

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

close $log
write_db $::env(ECO1_OUTPUT)
