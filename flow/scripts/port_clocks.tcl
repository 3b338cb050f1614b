# ============================================================================
# port_clocks.tcl
# Port registers clocked near the mean arrival
# ============================================================================

# Port registers within 25 ps of the mean arrival (limit 44.5 ps), and
# register leaves within 20 ps
set port_clock_target 25.0
set leaf_clock_target 20.0
set ::port_clock_buffer BUFx12f_ASAP7_75t_SL

proc mean_register_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# ----------------------------------------------------------------------------
# Registers on port paths of clk
# ----------------------------------------------------------------------------
# The logic between the ports and the first registers is walked in the
# database: forward from each input, backward from each output, stopping at
# every register, clock gate and macro.
set ::register_names [dict create]
foreach inst [all_registers -cells] {
    dict set ::register_names [[sta::sta_to_db_inst $inst] getName] 1
}

proc stops_walk {inst} {
    return [expr {[dict exists $::register_names [$inst getName]] || [$inst isBlock] ||
                  [string match ICG* [[$inst getMaster] getName]]}]
}

proc registers_after {net visited_name found_name} {
    upvar 1 $visited_name visited $found_name found
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[stops_walk $inst]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

proc registers_before {net visited_name found_name} {
    upvar 1 $visited_name visited $found_name found
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[stops_walk $inst]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
}

set block [ord::get_db_block]
set input_names  {wr_valid wr_data* wr_seq* wr_token* wr_group* rd_req_valid rd_req_seq* rd_req_token* rd_req_group*
                  rd_rsp_ready dma_req_valid dma_req_write dma_req_page* dma_req_beat* dma_req_data* dma_rsp_ready
                  scan_in*}
set output_names {wr_ready rd_req_ready rd_rsp_* dma_req_ready dma_rsp_* scan_out*}

set found [dict create]
set visited [dict create]
foreach port [get_ports $input_names] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    registers_after $net visited found
}
set visited [dict create]
foreach port [get_ports $output_names] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    registers_before $net visited found
}

set clk_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    dict set clk_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
}
set port_register_pins [dict create]
dict for {name value} $found {
    if {[dict exists $clk_pins $name]} {
        dict set port_register_pins $name [dict get $clk_pins $name]
    }
}
puts "port_clocks: [dict size $port_register_pins] port registers on clk"

# ----------------------------------------------------------------------------
# Register leaves
# ----------------------------------------------------------------------------
# Each clock net that drives registers, a tree leaf or a gated net, whose
# registers arrive on average more than leaf_clock_target before the mean of
# all registers, gets a buffer in front of those registers. Delays are only
# added, so the largest insertion delay stays where the tree left it.
set ::dbu [$block getDbUnitsPerMicron]
set ::inserted 0

proc buffer_group {net_name pins label} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
        set x [expr {$x + [lindex $location 0]}]
        set y [expr {$y + [lindex $location 1]}]
    }
    set x [expr {$x / [llength $pins] / $::dbu}]
    set y [expr {$y / [llength $pins] / $::dbu}]
    insert_buffer -buffer_cell $::port_clock_buffer -net [get_nets $net_name] -load_pins $pins \
        -location [list $x $y] -buffer_name ${label}_buffer_$::inserted -net_name ${label}_$::inserted
    incr ::inserted
}

for {set round 1} {$round <= 2} {incr round} {
    set mean [mean_register_arrival]
    set leaves [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} {
            continue
        }
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set early 0
    dict for {net_name pins} $leaves {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        }
        if {$sum / [llength $pins] - $mean < -$leaf_clock_target} {
            buffer_group $net_name $pins leaf_clock
            incr early
        }
    }
    puts [format "port_clocks: leaf round %d, mean %.1f ps, %d of %d leaves early" \
              $round $mean $early [dict size $leaves]]
    if {$early == 0} {
        break
    }
    estimate_parasitics -placement
}
puts "port_clocks: $::inserted leaf buffers inserted"

# ----------------------------------------------------------------------------
# Late leaves fed from nearer the root
# ----------------------------------------------------------------------------
# A leaf that comes out more than leaf_late_target after the mean mostly sits
# at the end of a long input wire: in run r10 a wire repeater at (152, 184) um
# fed the leaves of the DMA response registers up to 125 um away at the
# north-west end of the edge, 47 to 50 ps after the mean. The driver of such a
# leaf net (its buffer, or its clock gate) is moved to the tree net that
# reaches its place closest to the arrival that the mean asks for, among the
# nets of the tree's own buffers within leaf_reach of it. A move that does not
# bring the leaf nearer the mean is undone.
set leaf_late_target 25.0
set leaf_reach       40.0
set leaf_wire_delay  0.35

proc leaf_offset {pins mean} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins] - $mean}]
}

set tree_drivers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match *apb_clk* $name] ||
        !([string match clkbuf_* $name] || [string match wire* $name] || [string match delaybuf_* $name])} {
        continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    lappend tree_drivers $inst
}

set mean [mean_register_arrival]
set leaves [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} {
        continue
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
set late {}
dict for {net_name pins} $leaves {
    set offset [leaf_offset $pins $mean]
    if {$offset > $leaf_late_target} {
        lappend late [list $net_name $offset]
    }
}
set moved 0
foreach entry [lsort -real -decreasing -index 1 $late] {
    lassign $entry net_name offset
    set pins [dict get $leaves $net_name]
    set driver_pin [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] 0]
    set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
        continue
    }
    set old_net [$input getNet]
    set input_arrival [get_property [get_pins [$driver getName]/[[$input getMTerm] getName]] arrival_max_rise]
    set wanted [expr {$input_arrival - $offset}]
    lassign [$driver getLocation] x y
    set best ""
    set best_error 1e9
    foreach candidate $tree_drivers {
        set net [[$candidate findITerm Y] getNet]
        if {$net eq $old_net || $candidate eq $driver} {
            continue
        }
        lassign [$candidate getLocation] cx cy
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($::dbu)}]
        if {$distance > $leaf_reach} {
            continue
        }
        set arrival [get_property [get_pins [$candidate getName]/Y] arrival_max_rise]
        set estimate [expr {$arrival + $leaf_wire_delay * $distance}]
        if {$estimate > $input_arrival - 10.0} {
            continue
        }
        set error [expr {abs($estimate - $wanted)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} {
        puts [format "port_clocks: late leaf %s at %+.1f ps, no nearer tree net" $net_name $offset]
        continue
    }
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    set new_offset [leaf_offset $pins [mean_register_arrival]]
    if {abs($new_offset) >= abs($offset)} {
        $input disconnect
        $input connect $old_net
        estimate_parasitics -placement
        puts [format "port_clocks: late leaf %s at %+.1f ps, move to %s undone (%+.1f ps)" \
                  $net_name $offset [$best getName] $new_offset]
        continue
    }
    incr moved
    puts [format "port_clocks: late leaf %s from %+.1f to %+.1f ps, fed from %s" \
              $net_name $offset $new_offset [$best getName]]
}
puts "port_clocks: $moved late leaves moved"

# ----------------------------------------------------------------------------
# Buffers in front of early groups of port registers
# ----------------------------------------------------------------------------

for {set round 1} {$round <= 4} {incr round} {
    set mean [mean_register_arrival]
    set early [dict create]
    set earliest 0.0
    set latest 0.0
    dict for {name pin} $port_register_pins {
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        set earliest [expr {min($earliest, $offset)}]
        set latest   [expr {max($latest, $offset)}]
        if {$offset < -$port_clock_target} {
            dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    puts [format "port_clocks: round %d, mean %.1f ps, port registers %+.1f to %+.1f ps, %d early nets" \
              $round $mean $earliest $latest [dict size $early]]
    if {[dict size $early] == 0} {
        break
    }

    dict for {net_name pins} $early {
        buffer_group $net_name $pins port_clock
    }
    estimate_parasitics -placement
}

puts "port_clocks: $::inserted buffers inserted in all"
