# ============================================================================
# eco_apply.tcl
# SLVT masters of the ECO applied to the routed database
# ============================================================================
# ECO_SWAPS lists every SLVT instance of the ECO session's design, one
# "instance master" a line. Each instance of the router's database whose
# master differs takes the listed one. Only masters change: the kit's LVT
# and SLVT cells have the same pins and obstructions.

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]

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
write_db $::env(ECO_OUTPUT)
