# ============================================================================
# hold_patch.tcl
# Delay cells at the endpoints that hold repair leaves
# ============================================================================

# Endpoints that hold repair leaves (RSZ-0064) get a delay cell in front
# of their pin alone, where setup slack allows
set hold_patch_margin  [expr {$::env(HOLD_SLACK_MARGIN) * 1.0}]
set hold_patch_setup   100.0
set hold_patch_cell    HB2xp67_ASAP7_75t_L
set hold_patch_count   0

for {set round 1} {$round <= 4} {incr round} {
    set endpoints [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max $hold_patch_margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        dict set endpoints [get_full_name $pin] [get_property $path slack]
    }
    set patched 0
    set skipped 0
    dict for {name slack} $endpoints {
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < $hold_patch_setup} {
            incr skipped
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $hold_patch_cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name hold_patch_$hold_patch_count -net_name hold_patch_net_$hold_patch_count
        incr hold_patch_count
        incr patched
    }
    puts "hold_patch: round $round, [dict size $endpoints] endpoints under $hold_patch_margin ps, $patched patched, $skipped without the setup slack"
    if {$patched == 0} {
        break
    }
    estimate_parasitics -placement
}
puts "hold_patch: $hold_patch_count delay cells inserted"
