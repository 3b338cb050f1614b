# ============================================================================
# eco.tcl
# Timing ECO on the detail-routed database
# ============================================================================
# Runs in the flow's environment (make run) between detailed routing and
# fill. It reads the router's database as saved (5_2_route_drt.odb) and
# extracts the routed parasitics. LVT cells on failing setup paths become
# SLVT, which needs no routing, and hold endpoints still failing get delay
# cells, whose nets are routed again (ECO_SLVT=0 copies the database
# instead).
# With ECO_REPAIR=1 it goes on to repair setup and hold with new cells,
# legalizes them and routes their nets again. The result replaces
# 5_2_route.odb, which the fill stage reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routed database copied unchanged with ECO_SLVT=0
# ----------------------------------------------------------------------------
# A database written by a session that has extracted parasitics lost 12 wire
# shapes on M2 in its GDS (sign-off check gds/wires, run r10), with or
# without any change of cells. The router's database is therefore never
# written from here: the SLVT swap is applied to a fresh copy in a session
# of its own (eco_apply.tcl), whose GDS was clean in r10.
set eco_slvt   [expr {![info exists ::env(ECO_SLVT)] || $::env(ECO_SLVT) ne "0"}]
set eco_repair [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "1"}]
if {!$eco_slvt && !$eco_repair} {
    puts "ECO: ECO_SLVT is 0, routed database copied unchanged"
    file copy -force $::env(RESULTS_DIR)/5_2_route_drt.odb $::env(RESULTS_DIR)/5_2_route.odb
    exit 0
}

proc eco_report { label } {
    puts "ECO $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}

# The resizer estimates the nets that it changes from placement. With its
# estimates taken from global routes, setup repair stopped at the first net
# whose guides did not reach all its pins (RSZ-0074, run r10).
estimate_parasitics -placement

# Timing reads extracted parasitics only through a SPEF, and each corner
# needs its own copy read, or the fast corner keeps the estimates
define_process_corner -ext_model_index 0 X

proc routed_parasitics {stem} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$stem.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

routed_parasitics 5_2_eco_before
eco_report "before repair (routed parasitics)"

# The router's callbacks need it started before any cell is swapped
global_route -start_incremental

# ----------------------------------------------------------------------------
# SLVT on the failing setup paths
# ----------------------------------------------------------------------------
# The kit's LVT and SLVT cells differ only in their implant layers, so a swap
# leaves every pin and wire where it was and needs no routing. Each round
# swaps every LVT cell on the worst path of each failing endpoint.
proc slvt_twin {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_L$} $master_name -> stem]} {
        return ""
    }
    return [lindex [get_lib_cells -quiet */${stem}_ASAP7_75t_SL] 0]
}

set swapped 0
for {set round 1} {$round <= 20} {incr round} {
    set cells [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set inst [get_cells -quiet -of_objects [get_property $point pin]]
            if {$inst eq "" || [dict exists $cells [get_full_name $inst]]} {
                continue
            }
            set master [get_property $inst ref_name]
            if {[string match ICG* $master]} {
                continue
            }
            set twin [slvt_twin $master]
            if {$twin ne ""} {
                dict set cells [get_full_name $inst] [list $inst $twin]
            }
        }
    }
    if {[dict size $cells] == 0} {
        break
    }
    dict for {name entry} $cells {
        replace_cell {*}$entry
        incr swapped
    }
    puts [format "ECO: round %d, %d cells to SLVT, setup %.1f ps, TNS %.1f ps" $round [dict size $cells] \
              [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}
puts "ECO: $swapped cells swapped to SLVT"
eco_report "after the SLVT swap (routed parasitics)"

# ----------------------------------------------------------------------------
# Repair with new cells, only if ECO_REPAIR is 1
# ----------------------------------------------------------------------------
# The repair below does not yet work on this database. In run r10 setup
# repair stopped on its first net (RSZ-0074), legalization after hold repair
# moved 1,433 cells by up to 17 um, and the detailed routing that followed
# reported a million violations at 30% of its first iteration. Until that is
# solved the stage ends after the swap, with the router's wires as they are.
# ----------------------------------------------------------------------------
# Delay cells at the hold endpoints (ECO_HOLD=0 leaves them out)
# ----------------------------------------------------------------------------
# Each endpoint under eco_hold_margin of hold slack on the routed parasitics,
# whose setup slack covers a delay cell, is listed with the cell that goes in
# front of its pin alone. The cells are inserted, legalized with every other
# instance locked and routed in the session of eco_apply.tcl. The routed
# parasitics gave the sign-off run's hold figures in run r10 (-26.3 ps at FF
# in both), hence the small margin. On r10's routed database 106 endpoints
# were listed and inserted; the detailed routing that follows works over the
# whole block (20% of its first pass in 10 minutes at 4 threads, 22 GB) and
# was stopped there, so that path has not yet run to its end.
set eco_hold [expr {![info exists ::env(ECO_HOLD)] || $::env(ECO_HOLD) ne "0"}]
set eco_hold_margin 3.0
set eco_hold_setup  80.0
set holds $::env(RESULTS_DIR)/5_2_eco_holds.txt
set channel [open $holds w]
set hold_count 0
if {$eco_hold} {
    # Endpoints first: a timing query inside the loop over the paths
    # invalidates them (a crash in getProperty)
    set endpoints [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max $eco_hold_margin] {
        dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set hold_pins [dict create]
    dict for {name slack} $endpoints {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < $eco_hold_setup} {
            puts "ECO: hold endpoint $name at $slack ps without the setup slack"
            continue
        }
        dict set hold_pins $name $slack
    }
    dict for {name slack} $hold_pins {
        set cell [expr {$slack < -12.0 ? "HB4xp67_ASAP7_75t_L" : "HB2xp67_ASAP7_75t_L"}]
        puts $channel "$name $cell"
        incr hold_count
    }
}
close $channel
puts "ECO: $hold_count hold endpoints listed for delay cells"

if {!$eco_repair} {
    set swaps $::env(RESULTS_DIR)/5_2_eco_swaps.txt
    set channel [open $swaps w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_SL $master]} {
            puts $channel "$name $master"
        }
    }
    close $channel
    set ::env(ECO_INPUT)  $::env(RESULTS_DIR)/5_2_route_drt.odb
    set ::env(ECO_OUTPUT) $::env(RESULTS_DIR)/5_2_route.odb
    set ::env(ECO_SWAPS)  $swaps
    set ::env(ECO_HOLDS)  $holds
    exec openroad -no_init -no_splash -exit [file join $::env(FLOW_DIR) scripts eco_apply.tcl] >@ stdout 2>@ stderr
    exit 0
}

# ----------------------------------------------------------------------------
# Snapshot of every instance: master and location
# ----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup first, then hold with the delay cells, each bounded so that the ECO
# stays a patch. Hold repair keeps setup slack by default. Setup repair after
# hold stopped at once on a net that hold repair had changed (RSZ-0074).
# A repair that reaches its buffer limit stops with an error (RSZ-0060);
# what it inserted stays, the ECO goes on, and the log says so.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
foreach repair {setup hold} {
    set limits [expr {$repair eq "hold" ? {-max_buffer_percent 5 -max_iterations 3000} : {-max_iterations 300}}]
    if {[catch {repair_timing_helper -$repair {*}$limits} message]} {
        puts "ECO: $repair repair stopped: $message"
    }
}

# Only new and changed cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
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

# ----------------------------------------------------------------------------
# Nets to route again: every net on a new, resized or moved instance
# ----------------------------------------------------------------------------
set changed_insts 0
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed_insts
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
# The resizer has already removed the wires of the nets that it changed
set destroyed 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: $changed_insts instances new or changed, wires of $destroyed nets destroyed"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing of the changed nets, with the stage's own settings
# ----------------------------------------------------------------------------
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

routed_parasitics 5_2_eco_after
eco_report "after repair (routed parasitics)"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
