# ============================================================================
# gate_models.tcl
# Simulation models for the cells of a netlist
# ============================================================================

set liberty_folder [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set liberty_groups {AO INVBUF OA SEQ SIMPLE}

# ----------------------------------------------------------------------------
# Netlist of a database
# ----------------------------------------------------------------------------
# Written by OpenROAD without the physical-only cells. Returns the file.
proc database_netlist {database folder} {
  set netlist [file join $folder netlist.v]
  set writer  [file join $folder write_netlist.tcl]
  set script {
    read_db DATABASE
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical NETLIST
  }

  set channel [open $writer w]
  puts $channel [string map [list DATABASE $database NETLIST $netlist] $script]
  close $channel
  exec openroad -exit -no_init -no_splash $writer >& [file join $folder write_netlist.log]
  return $netlist
}

# ----------------------------------------------------------------------------
# Cell types of a netlist
# ----------------------------------------------------------------------------
proc netlist_cell_types {netlist} {
  set channel [open $netlist r]
  set text    [read $channel]
  close $channel

  set own {}
  foreach {match name} [regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $text] {
    lappend own $name
  }

  set types [dict create]
  foreach {match type} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
    if {$type ni {module input output inout wire reg assign} && $type ni $own} {
      dict incr types $type
    }
  }
  return $types
}

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
# Standard cells come from their Liberty functions at SS (functions are the
# same at every corner). Yosys read_liberty leaves the clock gates out, so
# each gets the latch model of its Liberty statetable here. Macros take the
# behavioural model named for them in macro_folder. Returns the model files.
proc gate_models {netlist folder macro_folder} {
  global liberty_folder liberty_groups

  file mkdir $folder
  set types [netlist_cell_types $netlist]

  set flavors {}
  dict for {type count} $types {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $type -> flavor] && $flavor ni $flavors} {
      lappend flavors $flavor
    }
  }

  # Standard cells
  set commands {}
  foreach flavor $flavors {
    foreach group $liberty_groups {
      foreach liberty [glob -directory $liberty_folder asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*] {
        lappend commands "read_liberty -ignore_miss_func $liberty"
      }
    }
  }
  set cells [file join $folder cells.v]
  lappend commands "write_verilog -noattr $cells"
  exec yosys -q -p [join $commands "; "]

  set channel [open $cells r]
  set defined [regexp -all -inline -line {^module\s+([A-Za-z0-9_]+)} [read $channel]]
  close $channel
  set modules {}
  foreach {match name} $defined {
    lappend modules $name
  }

  # Clock gates
  set template {
module CELL (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
}
  set gates   [file join $folder clock_gates.v]
  set channel [open $gates w]
  dict for {type count} $types {
    if {[string match ICG* $type]} {
      puts $channel [string map [list CELL $type] $template]
      lappend modules $type
    }
  }
  close $channel
  set files [list $cells $gates]

  # Macros
  dict for {type count} $types {
    if {[string match fakeram* $type]} {
      set model [glob -nocomplain -directory $macro_folder $type.sv $type.v]
      if {[llength $model] == 0} {
        error "gate_models: no model of macro $type in $macro_folder"
      }
      lappend files [lindex $model 0]
      lappend modules $type
    }
  }

  # Every instantiated cell needs a model
  set missing {}
  dict for {type count} $types {
    if {$type ni $modules} {
      lappend missing "$type ($count)"
    }
  }
  if {[llength $missing] > 0} {
    error "gate_models: no model for [join $missing {, }]"
  }
  return $files
}
