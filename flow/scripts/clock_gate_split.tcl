# ============================================================================
# clock_gate_split.tcl
# Clock gates cloned next to their register groups
# ============================================================================
# A gate that clocks a whole 512-bit stage sits several buffer levels above
# its registers, so its enable loses that insertion delay against the
# ungated registers. Each gate with more than clock_gate_sinks registers is
# cloned, its registers split by location into groups of at most that size,
# and each clone placed at the middle of its group. Every clone shares the
# original's clock, enable and test enable, so the logic is unchanged.

set clock_gate_sinks 32

set block [ord::get_db_block]

proc gated_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Splits the sinks at the median of their wider extent until each group fits
proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set points {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_sinks [lrange $sorted $half end] $limit]]
}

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
    set sinks [gated_sinks $gated_net]
    if {[llength $sinks] <= $clock_gate_sinks} {
        continue
    }
    incr split_count

    set groups [split_sinks $sinks $clock_gate_sinks]
    set master [$gate getMaster]
    set inputs {}
    foreach pin {CLK ENA SE} {
        lappend inputs $pin [[$gate findITerm $pin] getNet]
    }

    # The original keeps the first group
    foreach group [lrange $groups 1 end] {
        incr clone_count
        set clone [odb::dbInst_create $block $master "clock_gate_split_$clone_count"]
        foreach {pin net} $inputs {
            [$clone findITerm $pin] connect $net
        }
        set clone_net [odb::dbNet_create $block "clock_gate_split_net_$clone_count"]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net

        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $clone_net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $clone setPlacementStatus PLACED
    }

    # The original moves to the middle of the group it kept
    set sum_x 0
    set sum_y 0
    set kept [lindex $groups 0]
    foreach iterm $kept {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength $kept]}] [expr {$sum_y / [llength $kept]}]
}

global_connect
detailed_placement

puts "clock_gate_split: $split_count gates over $clock_gate_sinks registers, $clone_count clones added"
