# ============================================================================
# eco.tcl
# Timing ECO on the detail-routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Extraction alone, when this script is run with ECO_EXTRACT_DB set
# ----------------------------------------------------------------------------
# The routed parasitics are extracted in a session of their own (see
# routed_parasitics below): ECO_EXTRACT_DB is the database, ECO_EXTRACT_SPEF
# the SPEF written.
if {[info exists ::env(ECO_EXTRACT_DB)]} {
    read_db $::env(ECO_EXTRACT_DB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_EXTRACT_SPEF)
    exit 0
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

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

# The worst slack and TNS that the timer keeps between edits went stale in
# this session (-390.8 ps and later -1,034.7 ps reported where no path was
# under -18.3 ps or under 0, even after the arrivals were invalidated), so
# the figures are taken from the paths themselves
proc eco_report { label } {
    puts "ECO $label"
    foreach {check delay} {setup max hold min} {
        set worst ""
        set total 0.0
        set count 0
        foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max 0] {
            set slack [get_property $path slack]
            set total [expr {$total + $slack}]
            incr count
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        puts [format "ECO %s: worst %.1f ps, %d endpoints under 0, total %.1f ps" $check $worst $count $total]
    }
}

# The resizer estimates the nets that it changes from placement. With its
# estimates taken from global routes, setup repair stopped at the first net
# whose guides did not reach all its pins (RSZ-0074, run r10).
estimate_parasitics -placement

# Timing reads extracted parasitics only through a SPEF, and each corner
# needs its own copy read, or the fast corner keeps the estimates. The
# extraction runs in a session of its own (this script again, with
# ECO_EXTRACT_DB set). The nets that the ECO changes are estimated from
# placement.
proc routed_parasitics {stem db} {
    set spef $::env(RESULTS_DIR)/$stem.spef
    set ::eco_spef $spef
    set ::env(ECO_EXTRACT_DB)   $db
    set ::env(ECO_EXTRACT_SPEF) $spef
    exec openroad -no_init -no_splash -exit [file join $::env(FLOW_DIR) scripts eco.tcl] >@ stdout 2>@ stderr
    unset ::env(ECO_EXTRACT_DB) ::env(ECO_EXTRACT_SPEF)
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

routed_parasitics 5_2_eco_before $::env(RESULTS_DIR)/5_2_route_drt.odb

# A buffer inserted after cells were swapped, but before any other buffer,
# stopped with "inconsistent parasitics state" (EST-0104, run r14): the
# swaps had left nets marked for a new estimate that the estimator did not
# yet follow. After one buffer, swaps and buffers mix freely. So the first
# buffer that meets the error reads the parasitics again (no net has
# changed its pins until then) and is inserted again.
proc eco_insert_buffer {args} {
    if {[catch {insert_buffer {*}$args} message]} {
        if {![string match *EST-0104* $message]} {
            error $message
        }
        puts "ECO: parasitics read again before the first buffer (EST-0104)"
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $::eco_spef
        }
        insert_buffer {*}$args
    }
}
eco_report "before repair (routed parasitics)"

# With ECO_REPAIR=1 this session routes its own changes, and the router's
# callbacks need it started before any cell is swapped. Otherwise
# eco_apply.tcl routes them in a session of its own.
if {$eco_repair} {
    global_route -start_incremental
}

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
    set failing 0
    foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
        incr failing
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
    puts [format "ECO: round %d, %d failing endpoints, %d cells to SLVT" $round $failing [dict size $cells]]
}
puts "ECO: $swapped cells swapped to SLVT"
eco_report "after the SLVT swap (routed parasitics)"

# ----------------------------------------------------------------------------
# Drivers of slew and load misses resized (ECO_RESIZE=0 leaves them out)
# ----------------------------------------------------------------------------
# In run r13, 10 pins were over the 320 ps slew limit at SS after routing
# (359.1 ps worst) and one output over its load limit by 0.23 fF. Each sat on
# a net of 100 to 180 um from a BUFx2 or BUFx3 (a scan output's buffer among
# them), or on an output at its load limit. The driver of each net with a
# pin over eco_resize_slew of the slew limit, or over its load limit, takes
# the next stronger master of its kind and Vt, round by round. The resized
# instances are listed for eco_apply.tcl, which legalizes them and routes
# their nets again.
set eco_resize [expr {![info exists ::env(ECO_RESIZE)] || $::env(ECO_RESIZE) ne "0"}]
set eco_resize_slew 0.9
set resizes $::env(RESULTS_DIR)/5_2_eco_resizes.txt
set resized [dict create]

proc stronger_master {master_name} {
    if {![regexp {^(.+?)x(\d+)([a-z]*)_ASAP7_75t_(R|L|SL)$} $master_name -> kind drive suffix vt]} {
        return ""
    }
    set best ""
    set best_drive 1e9
    foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
        set name [get_property $cell name]
        if {![regexp "^[string map {+ \\+} $kind]x(\\d+)(\[a-z\]*)_ASAP7_75t_${vt}\$" $name -> other other_suffix]} {
            continue
        }
        if {$other > $drive && $other < $best_drive} {
            set best $cell
            set best_drive $other
        }
    }
    return $best
}

# A driver with no stronger master (a scan flop, or a kind whose largest
# size it is) gets a buffer beside it that takes all its loads, if its
# setup slack covers the buffer
set eco_buffer_setup 30.0
set ::eco_buffer_master BUFx6f_ASAP7_75t_L

proc electrical_misses {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            error "ECO: cannot read the line '$line' of report_check_types"
        }
    }
    return [lsort -unique $pins]
}

set buffers $::env(RESULTS_DIR)/5_2_eco_buffers.txt
set ::buffer_channel [open $buffers w]
set ::buffer_count 0
set buffered [dict create]
if {$eco_resize} {
    # A limit of the design tighter than the kit's, in this session only
    set_max_transition [expr {$eco_resize_slew * 320.0}] [current_design]
    for {set round 1} {$round <= 4} {incr round} {
        set drivers [dict create]
        foreach name [electrical_misses] {
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                set net [get_nets -of_objects $pin]
            } else {
                # An output port: its net is found in the database
                set bterm [[ord::get_db_block] findBTerm $name]
                if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                    error "ECO: electrical miss on $name, which is no pin or connected port"
                }
                set net [get_nets [[$bterm getNet] getName]]
            }
            set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
            if {$driver eq ""} {
                puts "ECO: electrical miss on $name, net driven by a port, not resized"
                continue
            }
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
        set count 0
        foreach inst_name [lsort [dict keys $drivers]] {
            set inst [get_cells $inst_name]
            set master [get_property $inst ref_name]
            set stronger [stronger_master $master]
            set db_inst [sta::sta_to_db_inst $inst]
            if {[$db_inst isBlock] || [string match {ICG*} $master] ||
                [string match eco_skew_* $inst_name] || [string match eco_drive_* $inst_name]} {
                puts "ECO: $inst_name ($master) drives an electrical miss, left as it is"
                continue
            }
            if {$stronger eq "" && [regexp {^(BUF|INV|HB)} $master]} {
                puts "ECO: $inst_name ($master) drives an electrical miss and is the strongest of its kind"
                continue
            }
            if {$stronger eq "" || [string match {SDF*} $master]} {
                set output ""
                foreach iterm [$db_inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        set output [get_pins $inst_name/[[$iterm getMTerm] getName]]
                    }
                }
                set slack [get_property $output slack_max]
                if {[dict exists $buffered $inst_name] || $slack < $eco_buffer_setup} {
                    puts "ECO: $inst_name ($master) drives an electrical miss, has no stronger master and $slack ps of setup slack"
                    continue
                }
                set net [get_nets -of_objects $output]
                set loads [get_pins -of_objects $net -filter "direction == input"]
                if {[llength [get_ports -quiet -of_objects $net]] > 0 || [llength $loads] == 0} {
                    puts "ECO: $inst_name ($master) drives an electrical miss and a port, left as it is"
                    continue
                }
                lassign [$db_inst getLocation] x y
                set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
                set buffer_name eco_drive_$::buffer_count
                set new_net_name eco_drive_net_$::buffer_count
                set net_name [get_full_name $net]
                eco_insert_buffer -buffer_cell $::eco_buffer_master -net $net -load_pins $loads \
                    -location $location -buffer_name $buffer_name -net_name $new_net_name
                puts $::buffer_channel [join [list $net_name $::eco_buffer_master $buffer_name $new_net_name \
                                                  {*}$location {*}[lmap pin $loads {get_full_name $pin}]] " "]
                puts "ECO: $inst_name ($master) has no stronger master: $::eco_buffer_master takes its [llength $loads] loads"
                dict set buffered $inst_name 1
                incr ::buffer_count
                incr count
                continue
            }
            replace_cell $inst $stronger
            dict set resized $inst_name 1
            incr count
        }
        puts "ECO: resize round $round, [dict size $drivers] drivers of misses, $count resized"
        if {$count == 0} {
            break
        }
    }
    set left [electrical_misses]
    puts "ECO: [llength $left] pins over [expr {$eco_resize_slew * 100}]% of the slew limit or over a load limit after resizing"
}
close $::buffer_channel
puts "ECO: $::buffer_count buffers listed for drivers without a stronger master"
if {$::buffer_count > 0 || [dict size $resized] > 0} {
    eco_report "after resizing (routed parasitics, changed nets estimated)"
}
set channel [open $resizes w]
foreach inst_name [lsort [dict keys $resized]] {
    puts $channel "$inst_name [get_property [get_cells $inst_name] ref_name]"
}
close $channel
puts "ECO: [dict size $resized] instances listed for resizing"

# ----------------------------------------------------------------------------
# Clock delay for early capture registers (ECO_SKEW=0 leaves it out)
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, so a
# capture register clocked before the mean loses that time on its input
# path. In run r13 every setup miss that the swap left (58 endpoints, -18.5
# ps worst at SS on sign-off's parasitics) had its capture clock 0 to 21 ps
# before the mean, 52 of them the DMA response registers behind
# dma_rsp_ready. Those registers had 21 ps of hold slack at FF, and the
# paths that they launch 185 ps of setup slack.
#
# The registers of each clock net under eco_skew_setup of setup slack get a
# buffer in front of their clock pins alone, with the registers of the same
# net within eco_skew_near of that, which the lighter net would otherwise
# clock earlier. Masters are tried in this session, fastest first, on the
# routed parasitics with the changed nets estimated from placement. The
# first that brings the group to eco_skew_setup, keeps eco_skew_hold of hold
# slack at the registers' D inputs, keeps eco_skew_setup on the paths that
# they launch, leaves their clock pins within eco_skew_late of the mean and
# their slew under eco_skew_slew stays. Failing that, the master with the
# best of those slacks stays if it improves on the group's setup before;
# else the buffer is taken out again. Scan inputs are left to the delay
# cells below, which cost them no setup. Each kept buffer is listed for
# eco_apply.tcl, which inserts it by the same command.
set eco_skew [expr {![info exists ::env(ECO_SKEW)] || $::env(ECO_SKEW) ne "0"}]
set ::eco_skew_setup   5.0
set ::eco_skew_hold    5.0
set ::eco_skew_late   30.0
set ::eco_skew_slew   60.0
set ::eco_skew_near    5.0
set eco_skew_masters {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
                      BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set skews $::env(RESULTS_DIR)/5_2_eco_skews.txt
set channel [open $skews w]
set skew_count 0

proc register_clock_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# The worst of the checks on a group: setup at its inputs, hold at its
# inputs less eco_skew_hold, setup of what it launches, lateness and slew
# of its clock pins against their bounds. Slacks in ps.
proc skew_group_slack {clock_pins mean} {
    set setup 1e9
    set hold 1e9
    set launch 1e9
    set late 1e9
    set slew 1e9
    foreach clock_pin $clock_pins {
        set inst_name [get_full_name [get_cells -of_objects $clock_pin]]
        foreach pin [get_pins -quiet $inst_name/D] {
            set setup [expr {min($setup, [get_property $pin slack_max])}]
            set hold  [expr {min($hold, [get_property $pin slack_min] - $::eco_skew_hold)}]
        }
        foreach pin [get_pins -quiet $inst_name/QN] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < 1e6} {
                set launch [expr {min($launch, $slack - $::eco_skew_setup)}]
            }
        }
        set late [expr {min($late, $::eco_skew_late - ([get_property $clock_pin arrival_max_rise] - $mean))}]
        set slew [expr {min($slew, $::eco_skew_slew - [get_property $clock_pin slew_max])}]
    }
    return [list $setup $hold $launch $late $slew]
}

# The buffer is found from a clock pin that it drives: insert_buffer may
# number the names that it is given
proc skew_buffer_of {clock_pin} {
    set new_net [[sta::sta_to_db_pin $clock_pin] getNet]
    foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "ECO: no driver on [$new_net getName]"
}

proc remove_skew_buffer {clock_pin} {
    set buffer [skew_buffer_of $clock_pin]
    set new_net [[$buffer findITerm Y] getNet]
    set net [[$buffer findITerm A] getNet]
    foreach iterm [$new_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
}

if {$eco_skew} {
  # A second pass takes registers that the first left failing, such as those
  # left on a leaf that got faster when it lost its failing registers
  for {set pass 1} {$pass <= 2} {incr pass} {
    set mean [register_clock_mean]
    # Endpoints first (a timing query inside the loop over the paths crashes)
    set endpoints [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max $::eco_skew_setup] {
        dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set groups [dict create]
    dict for {name slack} $endpoints {
        set pin [get_pins $name]
        set inst [get_cells -of_objects $pin]
        set db_inst [sta::sta_to_db_inst $inst]
        if {[$db_inst isBlock] || [string match ICG* [[$db_inst getMaster] getName]]} {
            puts "ECO: setup endpoint $name at $slack ps is no register input"
            continue
        }
        set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
        if {$clock_pin eq ""} {
            puts "ECO: setup endpoint $name at $slack ps is no register input"
            continue
        }
        set net_name [get_full_name [get_nets -of_objects $clock_pin]]
        if {[string match eco_skew_net_* $net_name]} {
            puts "ECO: setup endpoint $name at $slack ps is behind a clock buffer of this ECO already"
            continue
        }
        dict lappend groups $net_name $clock_pin
    }
    foreach net_name [lsort [dict keys $groups]] {
        # The failing registers, and those of the same net within
        # eco_skew_near of eco_skew_setup, which the net's lighter load would
        # otherwise clock earlier
        set clock_pins [dict get $groups $net_name]
        foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
            set data [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/D]
            if {[string match */CLK [get_full_name $pin]] && $data ne "" &&
                [get_property $data slack_max] < $::eco_skew_setup + $::eco_skew_near} {
                lappend clock_pins $pin
            }
        }
        set clock_pins [lsort -unique $clock_pins]
        set before [skew_group_slack $clock_pins $mean]
        set buffer_name eco_skew_$skew_count
        set new_net_name eco_skew_net_$skew_count
        set x 0.0
        set y 0.0
        foreach clock_pin $clock_pins {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $clock_pin]] getLocation] cx cy
            set x [expr {$x + $cx}]
            set y [expr {$y + $cy}]
        }
        set location [list [expr {$x / [llength $clock_pins] / $::dbu}] [expr {$y / [llength $clock_pins] / $::dbu}]]
        set chosen ""
        set best_master ""
        set best_worst -1e9
        foreach master $eco_skew_masters {
            eco_insert_buffer -buffer_cell $master -net [get_nets $net_name] -load_pins $clock_pins \
                -location $location -buffer_name $buffer_name -net_name $new_net_name
            set after [skew_group_slack $clock_pins $mean]
            remove_skew_buffer [lindex $clock_pins 0]
            set worst [tcl::mathfunc::min {*}$after]
            puts [format "ECO: clock net %s, %d registers, %s: setup %.1f to %.1f ps, hold %.1f, launch %.1f, late %.1f, slew %.1f ps over bounds" \
                      $net_name [llength $clock_pins] $master [lindex $before 0] [lindex $after 0] \
                      [lindex $after 1] [lindex $after 2] [lindex $after 3] [lindex $after 4]]
            if {[lindex $after 0] >= $::eco_skew_setup && [tcl::mathfunc::min {*}[lrange $after 1 end]] >= 0} {
                set chosen $master
                break
            }
            if {$worst > $best_worst} {
                set best_worst $worst
                set best_master $master
            }
        }
        if {$chosen eq "" && $best_master ne "" && $best_worst > [lindex $before 0]} {
            set chosen $best_master
        }
        if {$chosen eq ""} {
            puts "ECO: clock net $net_name keeps its registers, no buffer improves them"
            continue
        }
        eco_insert_buffer -buffer_cell $chosen -net [get_nets $net_name] -load_pins $clock_pins \
            -location $location -buffer_name $buffer_name -net_name $new_net_name
        set buffer [skew_buffer_of [lindex $clock_pins 0]]
        puts $channel [join [list $net_name $chosen $buffer_name $new_net_name {*}$location \
                                 {*}[lmap pin $clock_pins {get_full_name $pin}]] " "]
        puts "ECO: clock buffer [$buffer getName] drives [[[$buffer findITerm Y] getNet] getName]"
        puts "ECO: clock net $net_name: $chosen in front of [llength $clock_pins] registers"
        incr skew_count
    }
  }
}
close $channel
puts "ECO: $skew_count clock buffers listed"
if {$skew_count > 0} {
    eco_report "after the clock buffers (routed parasitics, new nets estimated)"
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end


# ----------------------------------------------------------------------------
# Delay cells at the hold endpoints (ECO_HOLD=0 leaves them out)
# ----------------------------------------------------------------------------
# Each endpoint under eco_hold_margin of hold slack on the routed parasitics,
# whose setup slack covers a delay cell, is listed with the cell that goes in
# front of its pin alone. The cells are inserted, legalized with every other
# instance locked and routed in the session of eco_apply.tcl. The routed
# parasitics gave the sign-off run's hold figures in run r10 (-26.3 ps at FF
# in both). In run r13 a margin of 3 ps listed three endpoints, and sign-off
# then found an SRAM's ce_in at -0.5 ps at FF that this session had read
# above 3 ps, hence 10 ps. The detailed routing that follows works over the
# whole block: 65 minutes at 8 threads for r13's three cells.
set eco_hold [expr {![info exists ::env(ECO_HOLD)] || $::env(ECO_HOLD) ne "0"}]
set eco_hold_margin 10.0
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
    # The clock and drive buffers of this session are inserted anew there
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_SL $master] &&
            ![string match eco_skew_* $name] && ![string match eco_drive_* $name]} {
            puts $channel "$name $master"
        }
    }
    close $channel
    set ::env(ECO_INPUT)  $::env(RESULTS_DIR)/5_2_route_drt.odb
    set ::env(ECO_OUTPUT) $::env(RESULTS_DIR)/5_2_route.odb
    set ::env(ECO_SWAPS)  $swaps
    set ::env(ECO_HOLDS)  $holds
    set ::env(ECO_SKEWS)   $skews
    set ::env(ECO_BUFFERS) $buffers
    set ::env(ECO_RESIZES) $resizes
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
# Repair with new cells, only if ECO_REPAIR is 1
# ----------------------------------------------------------------------------
# The flow's own repair does not work on this database. In run r10 setup
# repair stopped on its first net (RSZ-0074), legalization after hold repair
# moved 1,433 cells by up to 17 um, and the detailed routing that followed
# reported a million violations at 30% of its first iteration. The listed
# changes above, applied by eco_apply.tcl, take its place.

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

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

routed_parasitics 5_2_eco_after $::env(RESULTS_DIR)/5_2_route.odb
eco_report "after repair (routed parasitics)"
