# ============================================================================
# ci_place_check.tcl
# Constraint, macro and supply checks on the placed block
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)

set problems {}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# An object that matches nothing is reported by the reader as "not found";
# the make target also fails on that line in this log.
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    lappend problems "reading $::env(CHECK_SDC): $message"
}

# Unconstrained endpoints, unclocked registers, loops and missing port delays
puts "check_setup on $::env(CHECK_SDC)"
if {![check_setup -verbose] && [env_var_equals CHECK_SETUP 1]} {
    lappend problems "check_setup reports problems with $::env(CHECK_SDC)"
}

if {![env_var_equals CHECK_LAYOUT 1]} {
    foreach problem $problems {
        puts "FAIL: $problem"
    }
    puts "constraint check: [llength $problems] failures"
    exit [expr {[llength $problems] > 0}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend problems "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst &&
            [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "macro $name overlaps [$other getName]"
        }
    }
}

# Standard cells legal and clear of the macros
if {[catch {check_placement -verbose} message]} {
    lappend problems "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend problems "check_power_grid $net: $message"
    }
}

foreach problem $problems {
    puts "FAIL: $problem"
}
puts "layout check: [llength $problems] failures"
exit [expr {[llength $problems] > 0}]
