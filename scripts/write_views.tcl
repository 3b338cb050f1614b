# ============================================================================
# write_views.tcl
# Hand-off views of the routed block
# ============================================================================
#
# Usage: openroad -exit -no_init scripts/write_views.tcl, with the environment
#   VIEWS_ODB     routed database
#   VIEWS_DIR     folder of the views
#   VIEWS_STEP    layout, liberty or sdc
#   VIEWS_CORNER  SS or FF (liberty and sdc)
#   VIEWS_MODE    func or shift (liberty and sdc)
#
# Each step is one session. A timing view written with several corners loaded
# takes the slow corner's clock to output at the fast corner too, which hides
# hold misses at the top, so every Liberty file has a session of its own.

set platform  [file join $::env(FLOW_HOME) platforms asap7]
set libraries [file join $platform lib NLDM]
set design    pongola_kvc
set step      $::env(VIEWS_STEP)
set folder    $::env(VIEWS_DIR)
set spef      [file join $folder $design.spef]
file mkdir $folder

# ----------------------------------------------------------------------------
# Layout views: abstract, netlist, parasitics
# ----------------------------------------------------------------------------
if {$step eq "layout"} {
  read_db $::env(VIEWS_ODB)
  set block [ord::get_db_block]

  write_abstract_lef -bloat_occupied_layers [file join $folder $design.lef]

  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isFiller] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $folder $design.v]

  file delete $spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
  write_spef $spef
  if {![file exists $spef]} {
    error "write_views: no parasitics extracted, is [file tail $::env(VIEWS_ODB)] routed?"
  }
  exit 0
}

# ----------------------------------------------------------------------------
# One corner: Liberty of the flavors and macros in the database
# ----------------------------------------------------------------------------
set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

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
# Constraints against the built tree
# ----------------------------------------------------------------------------
# A timing model counts the clock port's driving cell into every arc, about
# 25 ps on ASAP7, so the driving cells are left out of the Liberty sessions.
# The written SDC keeps them.
if {$step eq "liberty"} {
  rename ::set_driving_cell ""
  proc ::set_driving_cell {args} {}
}

set ::clock_tree_built 1
read_sdc [file join constraints $mode.sdc]
read_spef $spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set corner_name [string tolower $corner]
switch -- $step {
  liberty {
    # The model's arcs start at the port, so the source latency stays out
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_${corner_name} -cell_name $design \
      [file join $folder ${design}_${corner_name}.lib]
  }
  sdc {
    write_sdc -no_timestamp [file join $folder ${design}_$mode.sdc]
  }
  default {
    error "write_views: unknown step $step"
  }
}
