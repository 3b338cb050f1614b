# ============================================================================
# netlist_dump.tcl
# Flat netlist of a database as tab-separated text
# ============================================================================

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(DUMP_FILE) w]

# Ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] "\t"]
}

# Instances with location (um) and signal pins
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set fields [list inst [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] \
                [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
    lappend fields "[[$iterm getMTerm] getName]=$direction=[$net getName]"
  }
  puts $out [join $fields "\t"]
}
close $out
