# ============================================================================
# eco_apply.tcl
# The ECO's changes applied to the routed database
# ============================================================================

# ECO_SWAPS, ECO_HOLDS, ECO_SKEWS, ECO_BUFFERS and ECO_RESIZES come from eco.tcl,
# one change a line (specification 12.5)
proc read_list {variable pattern} {
    set entries {}
    if {[info exists ::env($variable)] && [file exists $::env($variable)]} {
        set channel [open $::env($variable) r]
        while {[gets $channel line] >= 0} {
            if {![regexp $pattern $line]} {
                error "eco_apply: cannot read '$line' in $::env($variable)"
            }
            lappend entries $line
        }
        close $channel
    }
    return $entries
}
set holds {}
foreach line [read_list ECO_HOLDS {^\S+\s+\S+$}] {
    regexp {^(\S+)\s+(\S+)$} $line -> pin_name master_name
    lappend holds $pin_name $master_name
}
set skews   [concat [read_list ECO_SKEWS {^\S+( \S+){6,}$}] [read_list ECO_BUFFERS {^\S+( \S+){6,}$}]]
set resizes [read_list ECO_RESIZES {^\S+\s+\S+$}]
set new_cells [expr {[llength $holds] + [llength $skews] + [llength $resizes] > 0}]

if {$new_cells} {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design [file tail $::env(ECO_INPUT)] 5_1_grt.sdc
    source [file join $::env(FLOW_DIR) hooks pre_global_route.tcl]
} else {
    read_db $::env(ECO_INPUT)
}
set block [ord::get_db_block]
set db    [ord::get_db]

# Resized instances first: an instance both swapped and resized is listed
# with its final master in both lists
set resized {}
foreach line $resizes {
    regexp {^(\S+)\s+(\S+)$} $line -> name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_apply: cannot resize $name to $master_name"
    }
    $inst swapMaster $master
    lappend resized $inst
}
puts "eco_apply: [llength $resized] instances resized"

set swapped 0
set channel [open $::env(ECO_SWAPS) r]
while {[gets $channel line] >= 0} {
    # Names keep their escaped brackets, so the line is not read as a list
    if {![regexp {^(\S+)\s+(\S+)$} $line -> name master_name]} {
        error "eco_apply: cannot read '$line'"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_apply: $name is not in the routed database"
    }
    if {[[$inst getMaster] getName] eq $master_name} {
        continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
        error "eco_apply: $master_name does not fit $name"
    }
    $inst swapMaster $master
    incr swapped
}
close $channel

puts "eco_apply: $swapped instances swapped"

if {$new_cells} {
    global_route -start_incremental
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    foreach inst $resized {
        dict unset before [$inst getName]
    }
    unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
    set dbu [$block getDbUnitsPerMicron]
    foreach line $skews {
        set pin_names [lassign [split $line " "] net_name master_name buffer_name new_net_name x y]
        set pins {}
        foreach pin_name $pin_names {
            set pin [get_pins $pin_name]
            if {[llength $pin] != 1} {
                error "eco_apply: pin $pin_name not found"
            }
            lappend pins $pin
        }
        set net [get_nets $net_name]
        if {[llength $net] != 1} {
            error "eco_apply: net $net_name not found"
        }
        insert_buffer -buffer_cell $master_name -net $net -load_pins $pins \
            -location [list $x $y] -buffer_name $buffer_name -net_name $new_net_name
    }
    puts "eco_apply: [llength $skews] clock and drive buffers inserted"
    set count 0
    # Each delay cell goes beside its pin. Placed at the instance's origin,
    # the cells of two SRAM inputs in run r14 drove 25.7 fF of wire along
    # the macro's edge and broke the slew and load limits.
    foreach {pin_name master_name} $holds {
        set pin [get_pins $pin_name]
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        insert_buffer -buffer_cell $master_name -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name eco_hold_$count -net_name eco_hold_net_$count
        incr count
    }
    set locked {}
    set new_insts {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend new_insts $inst
        }
    }
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Every net on a new cell is routed again
    set destroyed 0
    set nets [dict create]
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco_apply: $count delay cells inserted, wires of $destroyed of [dict size $nets] nets of new and resized cells destroyed"
    global_route -end_incremental
    set_thread_count $::env(NUM_CORES)
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
    if {![design_is_routed]} {
        error "eco_apply: the design has unrouted nets after the ECO's detailed routing"
    }
}
write_db $::env(ECO_OUTPUT)
