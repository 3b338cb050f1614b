# ============================================================================
# io_pins.tcl
# Pin edges by interface
# ============================================================================
# The placer orders the pins within each edge. Horizontal layers M4 and M6
# serve the west and east edges, vertical M5 and M7 the north and south.

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_name $port}]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Write port, west: from the projection unit
set_io_pin_constraint -region left:*  -pin_names [port_names wr_*]

# Read port, east: to attention
set_io_pin_constraint -region right:* -pin_names [port_names rd_*]

# DMA and APB, north
set_io_pin_constraint -region top:*   -pin_names [port_names {dma_* apb_*}]

# Core clock and reset, middle of the north edge, above the clock trunk
set clock_begin [expr {$die_middle - 5.0}]
set clock_end   [expr {$die_middle + 5.0}]
set_io_pin_constraint -region top:$clock_begin-$clock_end -pin_names {clk rst_n}

# Scan, south
set_io_pin_constraint -region bottom:* -pin_names [port_names scan_*]
