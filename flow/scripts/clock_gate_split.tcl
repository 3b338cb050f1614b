# ============================================================================
# clock_gate_split.tcl
# Clock gates sized and cloned next to their register groups
# ============================================================================

# Gated nets get no tree buffers, so a gate is cloned beside each group
# of its registers. Groups of 32 over 40 um broke the clock-pin slew limit.
set clock_gate_sinks  16
set clock_gate_extent 30

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc gated_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Splits the sinks at the median of their wider extent until each group
# fits. A single register is never split.
proc split_sinks {sinks limit extent} {
    set points {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count  [llength $sinks]
    if {$count <= 1 || ($count <= $limit && $width + $height <= $extent)} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set half [expr {$count / 2}]
    return [concat \
        [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $extent] \
        [split_sinks [lrange $sorted $half end] $limit $extent]]
}

proc group_middle {group} {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# ----------------------------------------------------------------------------
# Gate size
# ----------------------------------------------------------------------------
# ICGx5 is the largest plain gate. The DC gates drive faster but need 30 to
# 40 ps more enable setup, which the merge loop's enable budget cannot spare.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]

set clone_count 0
set split_count 0

foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    $gate swapMaster $gate_master
    set groups [split_sinks [gated_sinks $gated_net] $clock_gate_sinks [expr {$clock_gate_extent * $dbu}]]
    if {[llength $groups] > 1} {
        incr split_count
    }

    set inputs {}
    foreach pin {CLK ENA SE} {
        lappend inputs $pin [[$gate findITerm $pin] getNet]
    }

    # The original keeps the first group
    foreach group [lrange $groups 1 end] {
        incr clone_count
        set clone [odb::dbInst_create $block $gate_master "clock_gate_split_$clone_count"]
        foreach {pin net} $inputs {
            [$clone findITerm $pin] connect $net
        }
        set clone_net [odb::dbNet_create $block "clock_gate_split_net_$clone_count"]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $clone_net
        }
        $clone setLocation {*}[group_middle $group]
        $clone setPlacementStatus PLACED
    }

    $gate setLocation {*}[group_middle [lindex $groups 0]]
}

global_connect
detailed_placement

puts "clock_gate_split: $split_count gates split, $clone_count clones added"
