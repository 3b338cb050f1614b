# ============================================================================
# sram_clocks.tcl
# SRAM clock pins hung on the built register tree
# ============================================================================

# Each SRAM is clocked 25 ps ahead of the registers that drive it, which
# covers the macro's 50 ps input hold at FF
set sram_clock_lead   25
set sram_buffer_delay 25
set sram_buffer       BUFx12f_ASAP7_75t_L
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer_master {master} {
    set lib_cell [get_lib_cells -quiet */[$master getName]]
    return [expr {$lib_cell ne "" && [get_property [lindex $lib_cell 0] is_buffer]}]
}

proc is_repeater_master {master} {
    set lib_cell [get_lib_cells -quiet */[$master getName]]
    if {$lib_cell eq ""} {
        return 0
    }
    set lib_cell [lindex $lib_cell 0]
    return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

proc pin_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || [string is double -strict $arrival] == 0} {
        return ""
    }
    return $arrival
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of the ungated core tree, found from the clock port through buffers
set tree_nets {}
set pending   [list [$block findNet clk]]
while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![is_buffer_master [$inst getMaster]]} {
            continue
        }
        set output [output_of $inst]
        if {$output eq "" || [$output getNet] eq "NULL"} {
            continue
        }
        set arrival [pin_arrival $output]
        if {$arrival eq ""} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend tree_nets [list [$output getNet] $arrival $x $y]
        lappend pending [$output getNet]
    }
}

# Mean clock arrival at the registers that drive a macro's inputs, through
# any buffers and inverters between
proc input_register_arrival {macro} {
    set arrivals {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        while {$driver ne "" && [is_repeater_master [[$driver getInst] getMaster]]} {
            set input ""
            foreach pin [[$driver getInst] getITerms] {
                if {[$pin isInputSignal]} {
                    set input $pin
                }
            }
            if {$input eq "" || [$input getNet] eq "NULL"} {
                set driver ""
                break
            }
            set driver [driver_of [$input getNet]]
        }
        if {$driver eq "" || ![[[$driver getInst] getMaster] isSequential]} {
            continue
        }
        set clock_pin [[$driver getInst] findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set arrival [pin_arrival $clock_pin]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
    }
    if {[llength $arrivals] == 0} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set dbu           [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $sram_buffer]
set buffer_count  0
foreach sram_pin $::sram_clock_pins {
    set macro [$sram_pin getInst]
    set target [input_register_arrival $macro]
    if {$target eq ""} {
        utl::error FLW 902 "[$macro getName]: no register drives the macro"
    }
    set goal [expr {$target - $sram_clock_lead - $sram_buffer_delay}]
    lassign [$sram_pin getAvgXY] found pin_x pin_y

    # Timing first, distance second: 0.25 ps counts as much as 1 um
    set best_score inf
    foreach candidate $tree_nets {
        lassign $candidate net arrival x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set score [expr {abs($arrival - $goal) + 0.25 * $distance}]
        if {$score < $best_score} {
            set best_score $score
            set best       $candidate
        }
    }
    lassign $best net arrival x y

    incr buffer_count
    set buffer     [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$buffer_count"]
    set buffer_net [odb::dbNet_create $block "sram_clock_net_$buffer_count"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $sram_pin connect $buffer_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s clock through %s from %s at %.1f ps, input registers at %.1f ps" \
        [$macro getName] [$buffer getName] [$net getName] $arrival $target]
}

global_connect
detailed_placement
