# ============================================================================
# io_pins.tcl
# Pin order along each edge by interface
# ============================================================================

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_name $port}]
}

proc bus_slice {bus first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "${bus}\[$bit\]"
    }
    return $names
}

# Consecutive stretches of equal length from begin to end, one a group
proc place_in_order {edge begin end groups} {
    set length [expr {($end - $begin) / double([llength $groups])}]
    set position $begin
    foreach group $groups {
        set next [expr {$position + $length}]
        set_io_pin_constraint -region $edge:[format %.3f $position]-[format %.3f $next] -pin_names $group
        set position $next
    }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set die_middle [expr {$die_width / 2.0}]
set spine_middle [expr {$die_height / 2.0}]

# ----------------------------------------------------------------------------
# Write port, west
# ----------------------------------------------------------------------------
# 32 BF16 elements of 16 bits, element 0 at the south corner. The handshake
# and tags sit at the spine, where the write pipeline turns east.
set write_south {}
set write_north {}
for {set element 0} {$element < 32} {incr element} {
    set bits [bus_slice wr_data [expr {16 * $element}] [expr {16 * $element + 15}]]
    if {$element < 16} {
        lappend write_south $bits
    } else {
        lappend write_north $bits
    }
}
set write_control [port_names {wr_valid wr_ready wr_seq* wr_token* wr_group*}]

place_in_order left 1.0 [expr {$spine_middle - 6.0}] $write_south
set_io_pin_constraint -region left:[expr {$spine_middle - 6.0}]-[expr {$spine_middle + 6.0}] -pin_names $write_control
place_in_order left [expr {$spine_middle + 6.0}] [expr {$die_height - 1.0}] $write_north

# ----------------------------------------------------------------------------
# Read port, east
# ----------------------------------------------------------------------------
set read_south {}
set read_north {}
for {set element 0} {$element < 32} {incr element} {
    set bits [bus_slice rd_rsp_data [expr {16 * $element}] [expr {16 * $element + 15}]]
    if {$element < 16} {
        lappend read_south $bits
    } else {
        lappend read_north $bits
    }
}
set read_control [port_names {rd_req_* rd_rsp_valid rd_rsp_ready rd_rsp_error}]

place_in_order right 1.0 [expr {$spine_middle - 6.0}] $read_south
set_io_pin_constraint -region right:[expr {$spine_middle - 6.0}]-[expr {$spine_middle + 6.0}] -pin_names $read_control
place_in_order right [expr {$spine_middle + 6.0}] [expr {$die_height - 1.0}] $read_north

# ----------------------------------------------------------------------------
# Core clock, DMA and APB, north
# ----------------------------------------------------------------------------
# Clock and reset at the middle, above the clock trunk. The DMA beat is 32
# FP8 elements: each stretch holds one element of the request and of the
# response, elements 0 to 15 west of the clock and 16 to 31 east of the
# handshake. The DMA handshake and the APB sit over the block table.
set clock_begin [expr {$die_middle - 5.0}]
set clock_end   [expr {$die_middle + 5.0}]
set_io_pin_constraint -region top:$clock_begin-$clock_end -pin_names {clk rst_n}

set dma_west {}
set dma_east {}
for {set element 0} {$element < 32} {incr element} {
    set first [expr {8 * $element}]
    set last  [expr {8 * $element + 7}]
    set bits [concat [bus_slice dma_req_data $first $last] [bus_slice dma_rsp_data $first $last]]
    if {$element < 16} {
        lappend dma_west $bits
    } else {
        lappend dma_east $bits
    }
}
set dma_control [port_names {dma_req_valid dma_req_ready dma_req_write dma_req_page* dma_req_beat* \
                             dma_rsp_valid dma_rsp_ready dma_rsp_error}]
set apb [port_names {apb_*}]

set control_begin $clock_end
set control_end   [expr {$clock_end + 34.0}]
place_in_order top 1.0 $clock_begin $dma_west
set_io_pin_constraint -region top:$control_begin-$control_end -pin_names [concat $dma_control $apb]
place_in_order top $control_end [expr {$die_width - 1.0}] $dma_east

# ----------------------------------------------------------------------------
# Scan, south
# ----------------------------------------------------------------------------
set_io_pin_constraint -region bottom:* -pin_names [port_names scan_*]
