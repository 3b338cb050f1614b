# ============================================================================
# port_clocks.tcl
# Port registers clocked near the mean arrival
# ============================================================================
# The port budgets count from the mean clock arrival at the registers, and a
# register on a port path must be clocked within 5% of the period (44.5 ps)
# of that mean. Registers near the clock root come out of the tree early.
# Each early group of port registers on one clock net gets a buffer in front
# of its clock pins, round by round, until every group is within 25 ps of the
# mean. Late registers are only reported, since a buffer cannot make them
# earlier.

set port_clock_target 25.0
set port_clock_buffer BUFx4_ASAP7_75t_L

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
# Buffers in front of early groups
# ----------------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]
set inserted 0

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
        set x 0.0
        set y 0.0
        foreach pin $pins {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set location [$inst getLocation]
            set x [expr {$x + [lindex $location 0]}]
            set y [expr {$y + [lindex $location 1]}]
        }
        set x [expr {$x / [llength $pins] / $dbu}]
        set y [expr {$y / [llength $pins] / $dbu}]
        insert_buffer -buffer_cell $port_clock_buffer -net [get_nets $net_name] -load_pins $pins \
            -location [list $x $y] -buffer_name port_clock_buffer_$inserted -net_name port_clock_$inserted
        incr inserted
    }
    estimate_parasitics -placement
}

puts "port_clocks: $inserted buffers inserted"
