# ============================================================================
# write_views.tcl
# Hand-off views of the routed block
# ============================================================================
#
# Usage: openroad -exit -no_init scripts/write_views.tcl, from the project's
# root, with the environment
#   VIEWS_ODB     routed database
#   VIEWS_DIR     folder of the views
#   VIEWS_STEP    layout, liberty or sdc
#   VIEWS_CORNER  SS or FF (liberty)
#   VIEWS_MODE    func or shift (sdc)
#
# Each step is one session. A timing view written with several corners loaded
# takes the slow corner's clock to output at the fast corner too, which hides
# hold misses at the top, so every Liberty file has a session of its own.

set platform  [file join $::env(FLOW_HOME) platforms asap7]
set libraries [file join $platform lib NLDM]
set step      $::env(VIEWS_STEP)
set folder    $::env(VIEWS_DIR)
file mkdir $folder

read_db $::env(VIEWS_ODB)
set block  [ord::get_db_block]
set design [$block getName]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

# ----------------------------------------------------------------------------
# Layout views: abstract, netlist, parasitics
# ----------------------------------------------------------------------------
proc microns {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

# A LEF rectangle relative to the lower left corner of the die
proc lef_rect {box} {
  set x [$::die xMin]
  set y [$::die yMin]
  return "RECT [microns [expr {[$box xMin] - $x}]] [microns [expr {[$box yMin] - $y}]]\
[microns [expr {[$box xMax] - $x}]] [microns [expr {[$box yMax] - $y}]] ;"
}

proc pin_edge {box} {
  set edges {}
  if {[$box xMin] == [$::die xMin]} { lappend edges west }
  if {[$box xMax] == [$::die xMax]} { lappend edges east }
  if {[$box yMax] == [$::die yMax]} { lappend edges north }
  if {[$box yMin] == [$::die yMin]} { lappend edges south }
  return [lindex $edges 0]
}

if {$step eq "layout"} {
  set lef_file [file join $folder $design.lef]
  set lef {}
  lappend lef "VERSION 5.8 ;"
  lappend lef "BUSBITCHARS \"\[\]\" ;"
  lappend lef "DIVIDERCHAR \"/\" ;"
  lappend lef ""
  lappend lef "MACRO $design"
  lappend lef "  CLASS BLOCK ;"
  lappend lef "  FOREIGN $design 0 0 ;"
  lappend lef "  ORIGIN 0 0 ;"
  lappend lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

  # Signal pins as the pin placer left them, each on its edge
  set pin_count   0
  set pin_places  [dict create]
  set pin_cutouts [dict create]
  foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
      error "write_views: pin $name has no shape, is the database placed?"
    }
    lappend lef "  PIN $name"
    lappend lef "    DIRECTION [$bterm getIoType] ;"
    lappend lef "    USE [$bterm getSigType] ;"
    lappend lef "    PORT"
    foreach box $boxes {
      set layer [$box getTechLayer]
      set edge  [pin_edge $box]
      if {$edge eq ""} {
        error "write_views: pin $name at [lef_rect $box] is on no edge of the die"
      }
      dict incr pin_places "$edge [$layer getName]"

      # Kept open two track pitches around the pin. The router treats the
      # obstruction as wide metal, which needs 72 nm of spacing on M4 to M7.
      # With one pitch it found no access point on the pins (DRT-0073).
      set margin [expr {2 * [$layer getPitch]}]
      set cutout [odb::newSetFromRect [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      if {[dict exists $pin_cutouts [$layer getName]]} {
        set cutout [odb::orSet [dict get $pin_cutouts [$layer getName]] $cutout]
      }
      dict set pin_cutouts [$layer getName] $cutout
      lappend lef "      LAYER [$layer getName] ;"
      lappend lef "        [lef_rect $box]"
    }
    lappend lef "    END"
    lappend lef "  END $name"
    incr pin_count
  }

  # Supply pins: the M9 straps of each supply net
  set supply_layer M9
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} {
          lappend straps "        [lef_rect $box]"
        }
      }
    }
    if {[llength $straps] == 0} {
      error "write_views: supply [$net getName] has no strap on $supply_layer"
    }
    lappend lef "  PIN [$net getName]"
    lappend lef "    DIRECTION INOUT ;"
    lappend lef "    USE [$net getSigType] ;"
    lappend lef "    PORT"
    lappend lef "      LAYER $supply_layer ;"
    lappend lef {*}$straps
    lappend lef "    END"
    lappend lef "  END [$net getName]"
    puts "write_views: supply [$net getName], [llength $straps] straps on $supply_layer"
  }

  # The whole die is obstructed on M1 to M8, because the block routes its
  # signals on M1 to M7 and its supply straps on M8, and the top must cross
  # neither. Only the openings around the signal pins stay free.
  lappend lef "  OBS"
  foreach level {1 2 3 4 5 6 7 8} {
    set layer [$tech findLayer M$level]
    set obstruction [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {[dict exists $pin_cutouts M$level]} {
      set obstruction [odb::subtractSet $obstruction [dict get $pin_cutouts M$level]]
    }
    set rectangles [odb::getRectangles $obstruction]
    lappend lef "    LAYER M$level ;"
    foreach rectangle $rectangles {
      lappend lef "      [lef_rect $rectangle]"
    }
    puts "write_views: obstruction on M$level in [llength $rectangles] rectangles"
  }
  lappend lef "  END"
  lappend lef "END $design"
  lappend lef ""
  lappend lef "END LIBRARY"

  set channel [open $lef_file w]
  puts $channel [join $lef \n]
  close $channel
  puts "write_views: $pin_count signal pins in [file tail $lef_file]"
  foreach place [lsort [dict keys $pin_places]] {
    puts [format "  %-12s %5d" $place [dict get $pin_places $place]]
  }

  # Netlist without the physical-only cells
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isFiller] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $folder $design.v]

  # Parasitics need a routed database. Opens are sign-off's to judge, so a
  # few unrouted nets are only reported.
  set routed   0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  if {$routed == 0} {
    error "write_views: no net of [file tail $::env(VIEWS_ODB)] is routed, so no parasitics are written"
  }
  if {[llength $unrouted] > 0} {
    puts "write_views: [llength $unrouted] nets without wires, first [lrange $unrouted 0 9]"
  }

  # The kit has one set of extraction rules, so the SS and FF parasitics are
  # one extraction, written once and linked under the second name
  set spef    [file join $folder ${design}_ss.spef]
  set spef_ff [file join $folder ${design}_ff.spef]
  file delete $spef $spef_ff
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
  write_spef $spef
  file link -hard $spef_ff $spef
  exit 0
}

# ----------------------------------------------------------------------------
# Timing sessions: Liberty of the flavors and macros in the database
# ----------------------------------------------------------------------------
# One corner in each session. The SDC of a mode is written at SS, where the
# port budgets' reference registers are chosen.
if {$step eq "liberty"} {
  set corner $::env(VIEWS_CORNER)
} else {
  set corner SS
}
set corner_name [string tolower $corner]

set flavors {}
set macros  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor] && $flavor ni $flavors} {
    lappend flavors $flavor
  }
  if {[$inst isBlock] && $master ni $macros} {
    lappend macros $master
  }
}
foreach flavor $flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach liberty [glob -directory $libraries asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*] {
      read_liberty $liberty
    }
  }
}

# The macros have a typical view only, which serves every corner
foreach macro $macros {
  read_liberty [file join $libraries $macro.lib]
}

# ----------------------------------------------------------------------------
# Parasitics, then constraints against the built tree
# ----------------------------------------------------------------------------
# The parasitics come first, so that the port budgets of a mode are measured
# from the routed tree's mean arrival.
set spef [file join $folder ${design}_${corner_name}.spef]
if {![file exists $spef]} {
  error "write_views: $spef not found, the layout step writes it"
}
read_spef $spef

set ::clock_tree_built 1
switch -- $step {
  liberty {
    read_sdc [file join scripts timing_model.sdc]
  }
  sdc {
    read_sdc [file join constraints $::env(VIEWS_MODE).sdc]
  }
  default {
    error "write_views: unknown step $step"
  }
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# SDC of one mode
# ----------------------------------------------------------------------------
if {$step eq "sdc"} {
  write_sdc -no_timestamp [file join $folder ${design}_$::env(VIEWS_MODE).sdc]
  exit 0
}

# ----------------------------------------------------------------------------
# Liberty timing model of one corner
# ----------------------------------------------------------------------------
set liberty_file [file join $folder ${design}_${corner_name}.lib]
write_timing_model -library_name ${design}_${corner_name} -cell_name $design $liberty_file

# The writer gives the cell its cells' area, without the closing semicolon,
# and the supply nets as plain inputs. The area becomes the die's, and the
# supplies are left to the LEF, as in the kit's macro views.
set channel [open $liberty_file]
set liberty [read $channel]
close $channel
set die_area [format %.3f [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]]
if {![regsub {\n(\s*)area : [0-9.]+\s*\n} $liberty "\n\\1area : $die_area ;\n" liberty]} {
  error "write_views: no cell area in [file tail $liberty_file]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    regsub "\n\\s*pin\\(\"[$net getName]\"\\) \\{\[^{}\]*\\}" $liberty "" liberty
  }
}
set channel [open $liberty_file w]
puts -nonewline $channel $liberty
close $channel

# ----------------------------------------------------------------------------
# Arcs of every port
# ----------------------------------------------------------------------------
# Each input needs a setup and a hold arc, and each output a clock to output
# arc, against clk or apb_clk. An input that reaches no cell has none.
set arcs       [dict create]
set tree_paths [dict create]
set pin        ""
set related    ""
set type       ""
foreach line [split $liberty \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    dict set arcs $pin {}
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
    dict lappend arcs $pin [string trim "$related $type"]
  } elseif {[string match *_clock_tree_path $type] && [regexp {values\("([-0-9.]+)"\)} $line -> value]
            && ![dict exists $tree_paths "$pin $type"]} {
    dict set tree_paths "$pin $type" $value
  }
}

set clocks  [lmap clock [all_clocks] {get_name $clock}]
set missing {}
set unread  {}
set counts  [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clocks} {
    continue
  }
  set needed [expr {[$bterm getIoType] eq "INPUT" ? {setup_rising hold_rising} : {rising_edge}}]
  foreach type $needed {
    set found [lsearch -all -inline -regexp [dict get $arcs $name] "^([join $clocks |]) $type\$"]
    foreach arc $found {
      dict incr counts $arc
    }
    if {[llength $found] == 0} {
      if {[$bterm getIoType] eq "INPUT" && [[$bterm getNet] getITermCount] == 0} {
        lappend unread $name
        break
      }
      lappend missing "$name ($type)"
    }
  }
}
dict for {path value} $tree_paths {
  puts [format "write_views: %-28s %8.1f ps, rising" $path $value]
}
dict for {arc count} $counts {
  puts [format "write_views: %-28s %5d ports" $arc $count]
}
puts "write_views: [llength $unread] unread inputs without arcs: [lsort -dictionary $unread]"
if {[llength $missing] > 0} {
  error "write_views: [llength $missing] ports without their arc in [file tail $liberty_file]:\
[lrange [lsort -dictionary $missing] 0 19]"
}
