#!/usr/bin/env tclsh
# ============================================================================
# register_file_equiv.tcl
# Register file of a netlist proven against the RTL
# ============================================================================
#
# Usage: tclsh scripts/register_file_equiv.tcl -netlist FILE.v|FILE.odb
#                                              [-work FOLDER] [-pairing widened|names]
#                                              [-top MODULE] [-seconds N]

set here [file dirname [file normalize [info script]]]
set root [file dirname $here]
source [file join $here gate_models.tcl]

set options [dict create \
  -netlist "" \
  -work    build/register_file_equiv \
  -pairing widened \
  -top     pongola_kvc \
  -seconds 1800]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts stderr "register_file_equiv: unknown option $name"
    exit 2
  }
  dict set options $name $value
}
if {![file exists [dict get $options -netlist]]} {
  puts stderr "register_file_equiv: netlist '[dict get $options -netlist]' not found"
  exit 2
}
if {[dict get $options -pairing] ni {widened names}} {
  puts stderr "register_file_equiv: -pairing is widened or names"
  exit 2
}
set work    [file normalize [dict get $options -work]]
set top     [dict get $options -top]
set pairing [dict get $options -pairing]
file mkdir $work

set netlist [file normalize [dict get $options -netlist]]
if {[file extension $netlist] eq ".odb"} {
  set netlist [database_netlist $netlist $work]
}

# Fails the check with a reason
proc fail {message} {
  puts "register_file_equiv: $message"
  puts "register_file_equiv: FAIL"
  exit 1
}

# Yosys with at most four threads, stopped after the time limit
proc run_yosys {name script} {
  global work options
  set file [file join $work $name.ys]
  set log  [file join $work $name.log]
  set channel [open $file w]
  puts $channel $script
  close $channel
  if {[catch {exec env YOSYS_MAX_THREADS=4 timeout [dict get $options -seconds] yosys -q -l $log -s $file >& /dev/null}]} {
    set channel [open $log r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    puts [join [lrange $lines end-15 end] "\n"]
    fail "yosys $name stopped, see $log"
  }
}

proc read_lines {file} {
  set channel [open $file r]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

# ----------------------------------------------------------------------------
# Liberty files
# ----------------------------------------------------------------------------
# Cell functions come from Liberty at SS. The clock gates have none, so they
# stay black boxes on both sides, as the macros do.
set types   [netlist_cell_types $netlist]
set flavors {}
set macros  {}
dict for {type count} $types {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $type -> flavor] && $flavor ni $flavors} {
    lappend flavors $flavor
  }
  if {[string match fakeram* $type]} {
    lappend macros [file join $liberty_folder $type.lib]
  }
}
set sequential {}
set functions  {}
foreach flavor $flavors {
  foreach group $liberty_groups {
    foreach liberty [glob -directory $liberty_folder asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*] {
      lappend functions $liberty
      if {$group eq "SEQ"} {
        lappend sequential $liberty
      }
    }
  }
}
set black_boxes "read_liberty -lib $macros $sequential"

# ----------------------------------------------------------------------------
# Register pairing
# ----------------------------------------------------------------------------
# A netlist register is named after its RTL bit with the cell type appended.
# Synthesis widens the counter memory into two words of 64 bits, so netlist
# counter[A][32*i+b] holds RTL counter[2A+i][b]. Pairing by names leaves the
# words as named. Synthesis also recodes the access state one hot as idle,
# wait and table read. Wait and table read are the RTL state bits 1 and 0,
# and idle pairs with a probe bound into the RTL, because no RTL signal holds
# it alone.
proc rtl_register {instance} {
  global pairing
  regsub {\$_[A-Z0-9_]+_$} $instance {} name
  if {$pairing eq "widened" && [regexp {^u_register_file\.counter\[(\d+)\]\[(\d+)\]$} $name -> word bit]} {
    return [format {u_register_file.counter[%d][%d]} [expr {2 * $word + $bit / 32}] [expr {$bit % 32}]]
  }
  set recoded {
    u_register_file.state[0] u_register_file.u_state_probe.idle
    u_register_file.state[1] u_register_file.state[1]
    u_register_file.state[2] u_register_file.state[0]
  }
  if {[dict exists $recoded $name]} {
    return [dict get $recoded $name]
  }
  return $name
}

set probe [file join $work register_file_probe.sv]
set channel [open $probe w]
puts $channel {module register_file_state_probe (
  input logic [1:0] state
);
  (* keep *) logic idle;
  assign idle = (state == 2'd0);
endmodule

bind kvc_register_file register_file_state_probe u_state_probe (.state (state));}
close $channel

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
# Constants are folded and identical cells merged, as synthesis does, which
# keeps the cones small. Scan enable is held at 0 on both sides.
set rtl_files [exec python3 [file join $root flow scripts rtl_files.py] [file join $root design.json] files]
run_yosys rtl [string map [list BLACK_BOXES $black_boxes TOP $top FILES "$rtl_files $probe" WORK $work] {
BLACK_BOXES
read_slang -j 4 -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top TOP FILES
hierarchy -top TOP
proc
flatten
opt_clean
memory_collect
memory_map
opt_expr
opt_merge
opt_clean
splitnets
delete -input w:scan_en
connect -set scan_en 1'b0
tee -q -o WORK/rtl_registers.txt select -list t:$*ff* %co1 w:u_register_file.* %i
write_rtlil WORK/rtl.il
}]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The flops of the library store the inverse of the register in IQN. With an
# initial value of 1 on IQN, zinit moves the inverter across the flop, which
# then stores the register's value, and IQNN names it. Every other internal
# name is hidden, so the flops alone are paired.
set read_functions {}
foreach liberty $functions {
  append read_functions "read_liberty -overwrite -ignore_miss_func $liberty\n"
}
run_yosys netlist [string map [list BLACK_BOXES $black_boxes FUNCTIONS $read_functions TOP $top NETLIST $netlist WORK $work] {
BLACK_BOXES
FUNCTIONS
read_verilog NETLIST
hierarchy -top TOP
flatten -noscopeinfo
delete -input w:scan_en
connect -set scan_en 1'b0
opt_merge
setattr -set init 1'1 w:*.IQN
zinit
opt_expr
opt_clean
setattr -unset init
rename -hide w:* w:*.IQNN w:*.IQ %u %d
write_rtlil WORK/netlist_flat.il
}]

# Each flop's state wire takes its RTL register name
set flops    0
set renamed  {}
set channel  [open [file join $work netlist.il] w]
foreach line [read_lines [file join $work netlist_flat.il]] {
  if {[regexp {^\s*cell \$_[A-Z]*DFF} $line]} {
    incr flops
  }
  if {![string match "*attribute*" $line]} {
    while {[regexp -indices {\\(\S+)\.(?:IQNN|IQ)(?=\s|$)} $line whole instance]} {
      set name [rtl_register [string range $line {*}$instance]]
      if {[regexp {^\s*wire } $line]} {
        lappend renamed $name
      }
      set line [string replace $line {*}$whole "\\$name"]
    }
  }
  puts $channel $line
}
close $channel
if {$flops == 0 || [llength $renamed] != $flops} {
  fail "$flops netlist flops, but [llength $renamed] state wires to pair"
}

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Registers of the same name are paired. Each register of the register file,
# and each point fed by its logic (the block table macro pins and the flops
# after it), is proven over up to four cycles back. Paired registers outside
# the register file are taken as equal, and a point left unproven fails.
run_yosys equiv [string map [list TOP $top WORK $work] {
read_rtlil WORK/rtl.il
rename TOP rtl
read_rtlil -overwrite WORK/netlist.il
rename TOP netlist
opt_clean rtl netlist
equiv_make rtl netlist equiv
hierarchy -top equiv
select -set registers w:u_register_file.* %ci1:+$equiv[Y] t:$equiv %i
select -set logic c:* a:src=*kvc_register_file.sv* %i t:$*ff* %d
select -set fed @logic %coe* %co1 t:$equiv t:$*ff* %u %i
select -set outputs @fed t:$equiv %i @fed t:$*ff* %i %co1 %a %co1 t:$equiv %i %u
select -set points @registers @outputs %u
tee -q -o WORK/paired.txt select -list @registers %co1 w:* %i
equiv_simple -seq 4 @points
tee -q -o WORK/status.txt equiv_status @points
}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc names {file prefix} {
  set result {}
  foreach line [read_lines $file] {
    if {[regsub "^[string map {. \\.} $prefix]/" $line {} name]} {
      lappend result $name
    }
  }
  return $result
}

proc list_some {names} {
  set shown [join [lrange [lsort -dictionary $names] 0 7] ", "]
  if {[llength $names] > 8} {
    append shown " and [expr {[llength $names] - 8}] more"
  }
  return $shown
}

set paired        [names [file join $work paired.txt] equiv]
set rtl_registers [names [file join $work rtl_registers.txt] $top]
set netlist_only  {}
foreach name $renamed {
  if {[string match u_register_file.* $name] && $name ni $paired} {
    lappend netlist_only $name
  }
}
set rtl_only {}
foreach name $rtl_registers {
  if {$name ni $paired} {
    lappend rtl_only $name
  }
}

set status [join [read_lines [file join $work status.txt]] "\n"]
if {![regexp {Found (\d+) \$equiv cells} $status -> points]} {
  set points 0
}
set unproven {}
foreach {match name} [regexp -all -inline -line {Unproven \$equiv \S+ \\?(\S+?)(?:_gold)? } $status] {
  lappend unproven $name
}

set failed 0
puts "register_file_equiv: pairing $pairing, [llength $paired] register file registers paired, $points points"
if {[llength $netlist_only] > 0} {
  puts "register_file_equiv: [llength $netlist_only] netlist registers without an RTL partner: [list_some $netlist_only]"
  set failed 1
}
if {[llength $rtl_only] > 0} {
  puts "register_file_equiv: [llength $rtl_only] RTL registers without a netlist partner: [list_some $rtl_only]"
  set failed 1
}
foreach name [lsort -dictionary $unproven] {
  puts "not proven  $name"
}
if {[llength $unproven] > 0 || ![string match "*Equivalence successfully proven*" $status]} {
  puts "register_file_equiv: [llength $unproven] of $points points not proven"
  set failed 1
}
if {$points == 0 || [llength $paired] == 0} {
  fail "nothing was compared"
}
if {$failed} {
  puts "register_file_equiv: FAIL"
  exit 1
}
puts "register_file_equiv: PASS, $points points proven"
