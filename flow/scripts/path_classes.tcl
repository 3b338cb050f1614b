# ============================================================================
# path_classes.tcl
# Worst setup paths of the block by class
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} elseif {[string match 5_* $::env(REPORT_STAGE)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

if {$::env(REPORT_STAGE) ne "3_place"} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "setup violations: [sta::endpoint_violation_count max]"
puts "hold violations:  [sta::endpoint_violation_count min]"

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Each class is given by the pins its paths start or end on. Flat synthesis
# keeps the instance path in the register names only, so the quantizer and
# the rescale are found by the registers they load.
proc registers_of {pattern} {
    return [get_pins -quiet -hierarchical $pattern/CLK]
}

set macro_outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "is_memory" *] -filter "direction == output"]
set macro_inputs  [get_pins -quiet -of_objects [get_cells -quiet -filter "is_memory" *] -filter "direction == input"]

set classes [list \
    "merge loop"      [list -from [registers_of u_merge_unit*] -to [get_pins -quiet -hierarchical u_merge_unit*/D]] \
    "macro reads"     [list -from $macro_outputs] \
    "macro inputs"    [list -to $macro_inputs] \
    "quantizer"       [list -to [get_pins -quiet -hierarchical u_write_quantize*/D]] \
    "rescale"         [list -to [get_pins -quiet -hierarchical u_read_response.rd_rsp_data*/D]] \
    "input ports"     [list -from [all_inputs -no_clocks]] \
    "output ports"    [list -to [all_outputs]]]

foreach {name arguments} $classes {
    puts "\n==== $name ===="
    if {[catch {report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 {*}$arguments} message]} {
        puts "no paths: $message"
    }
}

# ----------------------------------------------------------------------------
# Hold at the SRAM inputs, fast corner
# ----------------------------------------------------------------------------
# Every SRAM input is sampled on a clock that hangs one buffer level above
# its channel registers, so hold at these pins is read at FF on its own.
puts "\n==== hold at the SRAM inputs, fast corner ===="
if {[catch {report_checks -path_delay min -corner fast -to $macro_inputs -group_path_count 3 \
        -format full_clock_expanded -digits 1} message]} {
    puts "no paths: $message"
}
set worst_sram_hold ""
foreach pin [get_pins $macro_inputs] {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack eq ""} { continue }
    if {$worst_sram_hold eq "" || $slack < $worst_sram_hold} { set worst_sram_hold $slack }
}
puts "worst hold slack at the SRAM inputs (both corners): $worst_sram_hold"
