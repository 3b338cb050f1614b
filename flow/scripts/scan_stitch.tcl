# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

source [file join [file dirname [info script]] scan_nets.tcl]

set block            [ord::get_db_block]
set dbu              [$block getDbUnitsPerMicron]
set core_chain_count 15
set apb_chain        15
set stripe_width     [expr {4.0 * $dbu}]
set chain_file       $::env(RESULTS_DIR)/scan_chains.txt

# ----------------------------------------------------------------------------
# Placement helpers
# ----------------------------------------------------------------------------
proc port_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Serpentine order
# ----------------------------------------------------------------------------
# Stripes run along the region's long side. Their count is even, so a chain
# starts and ends on the side nearest its scan_in port.
proc serpentine_order {flops start stripe_width} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lappend xs [lindex $flop 0]
    lappend ys [lindex $flop 1]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]

  if {$y_max - $y_min >= $x_max - $x_min} {
    set along  1
    set across 0
    set range  [list $x_min $x_max $y_min $y_max]
  } else {
    set along  0
    set across 1
    set range  [list $y_min $y_max $x_min $x_max]
  }
  lassign $range across_min across_max along_min along_max

  set span    [expr {$across_max - $across_min}]
  set stripes [expr {max(2, 2 * round($span / (2.0 * $stripe_width)))}]
  set pitch   [expr {max(1.0, double($span) / $stripes)}]

  set start_across [lindex $start $across]
  set start_along  [lindex $start $along]
  set reverse      [expr {abs($start_across - $across_max) < abs($start_across - $across_min)}]
  set upward       [expr {abs($start_along - $along_min) <= abs($start_along - $along_max)}]

  set keyed {}
  foreach flop $flops {
    set stripe [expr {min($stripes - 1, int(([lindex $flop $across] - $across_min) / $pitch))}]
    if {$reverse} {
      set stripe [expr {$stripes - 1 - $stripe}]
    }
    set position [lindex $flop $along]
    if {($stripe % 2 == 0) != $upward} {
      set position [expr {-$position}]
    }
    lappend keyed [list $stripe $position [lindex $flop 2]]
  }

  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Scan output connection
# ----------------------------------------------------------------------------
# The RTL ties each scan_out low. The constant path from the port back to its
# tie cell is removed, and the port buffer is kept where there is one.
proc connect_scan_out {block chain bterm last_flop} {
  set port_net [$bterm getNet]
  set qn_net   [[$last_flop findITerm QN] getNet]

  set constant {}
  set net      $port_net
  while {[set driver [net_driver $net]] ne ""} {
    set inst   [$driver getInst]
    set inputs [signal_inputs $inst]
    lappend constant $inst
    if {[llength $inputs] == 0} {
      break
    }
    if {[llength $inputs] > 1} {
      error "scan_stitch: [$bterm getName] is driven by logic, not by a tie cell"
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {[llength $constant] == 0 || ![string match TIE* [[[lindex $constant end] getMaster] getName]]} {
    error "scan_stitch: [$bterm getName] has no tie cell behind it"
  }

  set port_driver [lindex $constant 0]
  set driver_type [[$port_driver getMaster] getName]
  if {[string match BUF* $driver_type]} {
    set input [lindex [signal_inputs $port_driver] 0]
    $input disconnect
    $input connect $qn_net
    set removed [lrange $constant 1 end]
  } elseif {[string match TIE* $driver_type]} {
    [$port_driver getFirstOutput] disconnect
    set vt     [lindex [split [[$last_flop getMaster] getName] _] end]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
    set buffer [odb::dbInst_create $block $master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $qn_net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED
    set removed $constant
  } else {
    error "scan_stitch: [$bterm getName] is driven by $driver_type, neither a buffer nor a tie cell"
  }

  foreach inst $removed {
    set output [$inst getFirstOutput]
    set net    [$output getNet]
    if {$net ne "NULL" && [net_loads $net] > 0} {
      break
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set domains [dict create clk {} apb_clk {}]
set sources [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
  set inst      [sta::sta_to_db_inst $cell]
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name  [$clock_net getName]
  if {![dict exists $sources $net_name]} {
    dict set sources $net_name [clock_source $clock_net]
  }
  set domain [dict get $sources $net_name]
  if {![dict exists $domains $domain]} {
    error "scan_stitch: [$inst getName] is clocked from '$domain', not from clk or apb_clk"
  }
  set box [$inst getBBox]
  dict lappend domains $domain [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                     [expr {([$box yMin] + [$box yMax]) / 2}] \
                                     $inst]
}

set core_flops [dict get $domains clk]
set apb_flops  [dict get $domains apb_clk]
if {[llength $core_flops] < $core_chain_count || [llength $apb_flops] == 0} {
  error "scan_stitch: [llength $core_flops] core and [llength $apb_flops] APB scan flops are too few for the chains"
}

# ----------------------------------------------------------------------------
# Chain regions
# ----------------------------------------------------------------------------
# Core flops are cut into columns of balanced count, west to east. Each
# column goes to the core chain whose scan_in port lies furthest west among
# those left, so that chains and ports line up whatever the pin order.
set core_ports {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  lappend core_ports [list $chain [lindex [port_center [$block findBTerm scan_in\[$chain\]]] 0]]
}
set column_chains {}
foreach entry [lsort -integer -index 1 $core_ports] {
  lappend column_chains [lindex $entry 0]
}

set by_x       [lsort -integer -index 0 $core_flops]
set quotient   [expr {[llength $by_x] / $core_chain_count}]
set remainder  [expr {[llength $by_x] % $core_chain_count}]
set first      0
set members    [dict create]
for {set column 0} {$column < $core_chain_count} {incr column} {
  set size [expr {$quotient + ($column < $remainder ? 1 : 0)}]
  dict set members [lindex $column_chains $column] [lrange $by_x $first [expr {$first + $size - 1}]]
  incr first $size
}
dict set members $apb_chain $apb_flops

# ----------------------------------------------------------------------------
# Scan input buffer
# ----------------------------------------------------------------------------
# The scan inputs have no load when the ports are buffered, so each gets its
# buffer here, at its pin on the core's south edge.
proc buffered_scan_input {block chain bterm} {
  set port_net [$bterm getNet]
  set loads    [$port_net getITerms]
  if {[llength $loads] == 1} {
    set load_inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$load_inst getMaster] getName]]} {
      return [[$load_inst getFirstOutput] getNet]
    }
  }
  if {[llength $loads] > 0} {
    error "scan_stitch: [$bterm getName] already drives logic"
  }

  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master scan_in_buffer_$chain]
  set net    [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net

  set core [$block getCoreArea]
  $buffer setLocation [lindex [port_center $bterm] 0] [$core yMin]
  $buffer setPlacementStatus PLACED
  return $net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set chains    [dict create]
set link_sum  0
for {set chain 0} {$chain <= $apb_chain} {incr chain} {
  set scan_in  [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set order    [serpentine_order [dict get $members $chain] [port_center $scan_in] $stripe_width]

  set previous [buffered_scan_input $block $chain $scan_in]
  set last_xy  [port_center $scan_in]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]

    set xy       [$inst getLocation]
    set link_sum [expr {$link_sum + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    set last_xy  $xy
  }
  connect_scan_out $block $chain $scan_out [lindex $order end]
  dict set chains $chain $order
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Synchronizer flops are plain cells, so a chain that holds only SDFH cells
# can neither contain nor end on a synchronizer stage.
set stitched 0
dict for {chain order} $chains {
  foreach inst $order {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      error "scan_stitch: chain $chain holds [$inst getName], which is not a scan flop"
    }
  }
  incr stitched [llength $order]
}
set scan_flop_count [llength [get_cells -hierarchical -filter "ref_name =~ SDFH*"]]
if {$stitched != $scan_flop_count} {
  error "scan_stitch: $stitched flops stitched, $scan_flop_count scan flops in the design"
}

# ----------------------------------------------------------------------------
# Chain order file and counts
# ----------------------------------------------------------------------------
set file [open $chain_file w]
puts $file "# Scan chain order from scan_in to scan_out, written by scan_stitch.tcl"
puts $file "# chain  index  scan_in  scan_out  domain  length"
dict for {chain order} $chains {
  set domain [expr {$chain == $apb_chain ? "apb_clk" : "clk"}]
  puts $file [format "chain %2d scan_in\[%d\] scan_out\[%d\] %-7s %6d" $chain $chain $chain $domain [llength $order]]
}
puts $file "# flop  chain  position  instance"
dict for {chain order} $chains {
  set position 0
  foreach inst $order {
    puts $file [format "flop %2d %6d %s" $chain $position [string map {\\ {}} [$inst getName]]]
    incr position
  }
}
close $file

set core_lengths {}
dict for {chain order} $chains {
  if {$chain != $apb_chain} {
    lappend core_lengths [llength $order]
  }
  puts [format "scan_stitch: chain %2d  %6d flops" $chain [llength $order]]
}
puts "scan_stitch: core chains hold [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
puts "scan_stitch: $stitched flops in [dict size $chains] chains, [format %.0f [expr {double($link_sum) / $dbu}]] um of links"
puts "scan_stitch: chain order written to $chain_file"
