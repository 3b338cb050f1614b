# ============================================================================
# post_cts.tcl
# SRAM clocks on the register tree, then timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each SRAM clock pin joins the net one buffer above the leaf that clocks the
# nearest ungated register, normally a register of its own channel. The SRAM
# then sees its clock about 20 ps before those registers at FF, which covers
# its 50 ps input hold without hold buffers on every macro input.

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer_master {master} {
    set lib_cell [get_lib_cells -quiet */[$master getName]]
    return [expr {$lib_cell ne "" && [get_property [lindex $lib_cell 0] is_buffer]}]
}

proc clock_pin_of {inst} {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        set lib_pin [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
        if {$lib_pin ne "" && [get_property [lindex $lib_pin 0] is_clock]} {
            return $iterm
        }
    }
    return ""
}

# True when the net reaches the core clock port through buffers only
proc is_ungated {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer_master [[$driver getInst] getMaster]]} {
            return 0
        }
        set net [[input_of [$driver getInst]] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
}

# Leaf nets of the ungated tree, each with its registers' locations
set leaf_registers {}
set checked_nets   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set clock_pin [clock_pin_of $inst]
    if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    set name [$net getName]
    if {![dict exists $checked_nets $name]} {
        set driver [driver_of $net]
        dict set checked_nets $name [expr {$driver ne "" && [is_ungated $net]}]
    }
    if {[dict get $checked_nets $name]} {
        lassign [$inst getLocation] x y
        lappend leaf_registers [list $x $y $net]
    }
}

foreach sram_pin $::sram_clock_pins {
    lassign [$sram_pin getAvgXY] found pin_x pin_y
    set best_distance inf
    foreach register $leaf_registers {
        lassign $register x y net
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set leaf_net $net
        }
    }
    set leaf_buffer [[driver_of $leaf_net] getInst]
    set upper_net   [[input_of $leaf_buffer] getNet]
    $sram_pin connect $upper_net
    puts "[[$sram_pin getInst] getName] clock on [$upper_net getName], above [$leaf_net getName]"
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# Port delays now count from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(FLOW_SDC)

estimate_parasitics -placement

# The tree before repair, for path analysis while the repair runs
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
write_sdc $::env(RESULTS_DIR)/4_1_cts_tree.sdc

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
repair_timing_helper

detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
