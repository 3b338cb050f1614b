# ============================================================================
# nb8/flow/scripts/eco_swap.tcl
# Listed master swaps on the derivative's routed database
# ============================================================================
# PRE_FILLCELL_TCL of the derivative's finish stage: applies the swaps of
# nb8/flow/eco_swaps.txt to the routed database (5_2_route.odb, which the
# timing ECO stage wrote) before the fill cells are placed. Each new master
# must have the old one's size and pin names, so the routing stays as it is
# and only the GDS changes. A line that cannot be read, an instance or master
# that is missing, a master of another footprint, or an instance whose output
# net does not reach the listed pin stops the stage. ECO 1's swap stage
# (eco/eco1_swap.tcl) sources this script with SWAP_LIST naming its own list.

if {[info exists ::env(SWAP_LIST)]} {
    set ::swap_list [file normalize $::env(SWAP_LIST)]
} else {
    set ::swap_list [file join [file dirname [file dirname [file normalize [info script]]]] eco_swaps.txt]
}
set ::swap_block [ord::get_db_block]
set ::swap_db [ord::get_db]
set ::swap_count 0

proc swap_fail {message} {
    error "eco_swap: $message"
}

set channel [open $::swap_list r]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> inst_name master_name pin_name]} {
        swap_fail "cannot read '$line' in $::swap_list"
    }
    set inst [$::swap_block findInst $inst_name]
    set master [$::swap_db findMaster $master_name]
    if {$inst eq "NULL"} {
        swap_fail "no instance $inst_name"
    }
    if {$master eq "NULL"} {
        swap_fail "no master $master_name"
    }
    set old [$inst getMaster]
    if {[$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} {
        swap_fail "$master_name is not the size of [$old getName] ($inst_name)"
    }
    set old_pins [lsort [lmap term [$old getMTerms] {$term getName}]]
    set new_pins [lsort [lmap term [$master getMTerms] {$term getName}]]
    if {$old_pins ne $new_pins} {
        swap_fail "$master_name has pins $new_pins, [$old getName] $old_pins"
    }
    # The listed pin must be a sink of a net that the instance drives
    set slash [string last / $pin_name]
    set sink_inst [$::swap_block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$sink_inst eq "NULL"} {
        swap_fail "no instance of pin $pin_name"
    }
    set sink [$sink_inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set reached 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $sink ne "NULL" &&
            [$sink getNet] ne "NULL" && [[$iterm getNet] getName] eq [[$sink getNet] getName]} {
            set reached 1
        }
    }
    if {!$reached} {
        swap_fail "$inst_name does not drive $pin_name: the list does not fit this build"
    }
    if {[$old getName] ne $master_name} {
        $inst swapMaster $master
        incr ::swap_count
        puts "eco_swap: $inst_name [$old getName] -> $master_name"
    }
}
close $channel
puts "eco_swap: $::swap_count instances swapped from [file tail $::swap_list]"
