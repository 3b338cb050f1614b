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

proc register_clock_pin {inst} {
    foreach name {CLK CK} {
        set pin [get_pins -quiet [get_full_name $inst]/$name]
        if {$pin ne ""} {
            return $pin
        }
    }
    return ""
}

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
set core_inputs  [get_ports -quiet {wr_valid wr_data* wr_seq* wr_token* wr_group* rd_req_valid rd_req_seq* rd_req_token*
                                    rd_req_group* rd_rsp_ready dma_req_valid dma_req_write dma_req_page* dma_req_beat*
                                    dma_req_data* dma_rsp_ready scan_in*}]
set core_outputs [get_ports -quiet {wr_ready rd_req_ready rd_rsp_* dma_req_ready dma_rsp_* scan_out*}]

set port_register_pins [dict create]
foreach pin [all_fanout -from $core_inputs -endpoints_only -flat] {
    set clock_pin [register_clock_pin [get_cells -of_objects $pin]]
    if {$clock_pin ne ""} {
        dict set port_register_pins [get_full_name $clock_pin] $clock_pin
    }
}
foreach pin [all_fanin -to $core_outputs -startpoints_only -flat] {
    set clock_pin [register_clock_pin [get_cells -of_objects $pin]]
    if {$clock_pin ne ""} {
        dict set port_register_pins [get_full_name $clock_pin] $clock_pin
    }
}
set clk_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    dict set clk_pins [get_full_name $pin] 1
}
dict for {name pin} $port_register_pins {
    if {![dict exists $clk_pins $name]} {
        dict unset port_register_pins $name
    }
}
puts "port_clocks: [dict size $port_register_pins] port registers on clk"

# ----------------------------------------------------------------------------
# Buffers in front of early groups
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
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
