# Trial of run r38 (not a flow script): the fast corner alone, on the sign-off SPEF of run r37; the labels SS in its output are the fast corner
foreach lib $::env(FAST_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set sp /work/main/build/signoff/pongola_kvc_nb8/parasitics
read_spef $sp/FF.spef
proc worst {args} {
  set w ""; set e "-"
  foreach p [find_timing_paths {*}$args] {
    set s [get_property $p slack]
    if {$w eq "" || $s < $w} { set w $s; set e [get_full_name [get_property $p endpoint]] }
  }
  if {$w eq ""} { return "-" }
  return "[format %.2f $w] $e"
}
proc show {label} {
  puts "=== $label"
  foreach c {default} {
    puts "hold $c: [worst -path_delay min  -group_path_count 1]"
    puts "setup $c: [worst -path_delay max  -group_path_count 1]"
  }
  puts "target hold fast: [worst -path_delay min  -to {u_dma_port.u_skid.out_data[116]$_DFF_P_/D}]"
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins clock_gate_split_435/GCLK]] -filter "direction==input"]
  foreach pin $loads {
    set n [get_full_name [get_cells -of_objects $pin]]
    puts [format "  %-50s setup-in SS %s | hold-in FF %s | hold-out FF %s | setup-out SS %s" $n \
      [lindex [worst -path_delay max  -to [get_pins $n/D]] 0] \
      [lindex [worst -path_delay min  -to [get_pins $n/D]] 0] \
      [lindex [worst -path_delay min  -from [get_pins $n/CLK]] 0] \
      [lindex [worst -path_delay max  -from [get_pins $n/CLK]] 0]]
  }
}
show before
set inst [[ord::get_db_block] findInst clock_gate_split_435]
puts "master [[$inst getMaster] getName]"
replace_cell clock_gate_split_435 ICGx5_ASAP7_75t_SL
show "after ICG SL"
