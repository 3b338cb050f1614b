# ============================================================================
# scan_nets.tcl
# Net tracing procedures for scan swap and stitch
# ============================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Input port or driving pin behind buffers and inverters, as {port BTERM} or
# {pin ITERM}
proc straight_source {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst   [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Clock port behind buffers and clock gates. An inverter on the way would put
# a falling-edge flop into a rising-edge chain without a lockup latch, so it
# gives no port.
proc clock_source {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1 || [string match *INV* $master]} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
