# ============================================================================
# pre_cts.tcl
# SRAM clock pins and gated nets taken off the tree builder
# ============================================================================
# The tree builder puts macros on a tree of their own and clocks them well
# before the registers. The SRAM clock pins are disconnected here and hung on
# the register tree after it is built (post_cts.tcl).

set ::sram_clock_pins {}

foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set lib_pin [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]]
        if {$lib_pin ne "" && [get_property [lindex $lib_pin 0] is_clock]} {
            lappend ::sram_clock_pins $iterm
            $iterm disconnect
        }
    }
}

puts "Disconnected [llength $::sram_clock_pins] SRAM clock pins before CTS"

# ----------------------------------------------------------------------------
# Clock gates next to their registers
# ----------------------------------------------------------------------------
source [file join $::env(FLOW_DIR) scripts clock_gate_split.tcl]

# ----------------------------------------------------------------------------
# Enable nets of the clones
# ----------------------------------------------------------------------------
# Every clone shares its gate's enable net, which then spans the clones'
# registers. Unrepaired, such a net drove 16 gates with 52 fF and a 568 ps
# slew at their ENA pins, and the gates' setup then failed by up to 316 ps
# after the tree (run r07). The design is repaired again for slew, load and
# wire length before the tree is built.
estimate_parasitics -placement
repair_design_helper
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Gated nets left to their gates
# ----------------------------------------------------------------------------
# Each gate drives its registers without buffers. Built by the tree builder,
# every gated net got two more buffer levels, about 45 ps at SS.
set gated_nets {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    lappend gated_nets [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
}
set_cts_config -skip_nets $gated_nets

puts "Left [llength $gated_nets] gated nets out of the tree"
