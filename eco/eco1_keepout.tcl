# ============================================================================
# eco1_keepout.tcl
# Routing keep-out beside the input port nets during the ECO's detailed route
# ============================================================================
# An input's budget is set at the chip and its port net is loaded by the
# driving cell that the constraints give, so a new wire on a track beside an
# input port net slows every path from that input (finding E9). Before the
# ECO's detailed route, each free stretch of track within two pitches of an
# input port net's wire on the keep-out layers gets an obstruction of one
# wire's width. A stretch keeps its distance from every wire, via, pin, power
# shape, obstruction and macro, so that no released wire meets an obstruction.
# The obstructions are removed after routing.

# Segments {layer x1 y1 x2 y2} and points {layer x y} (path points and the
# two layers of each via) of a wire
proc wire_shapes {wire} {
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set segments {}
  set points {}
  set layer ""
  set prev {}
  while {1} {
    set op [$dec next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set layer [[$dec getLayer] getName]
      set prev {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$dec getPoint] 0 1]
      if {$prev ne "" && $point ne $prev} {
        lassign $prev ax ay
        lassign $point bx by
        lappend segments [list $layer [expr {min($ax, $bx)}] [expr {min($ay, $by)}] \
                              [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
      }
      lappend points [list $layer {*}$point]
      set prev $point
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      if {$op == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$dec getTechVia]
      } else {
        set via [$dec getVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
      if {$prev ne ""} {
        lappend points [list $bottom {*}$prev] [list $top {*}$prev]
      }
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      if {$prev ne ""} {
        lappend points [list $layer {*}$prev]
      }
    }
  }
  return [list $segments $points]
}

# Spans ({lo hi} pairs) minus the cut pairs
proc keepout_subtract {spans cuts} {
  foreach cut $cuts {
    lassign $cut cut_lo cut_hi
    set kept {}
    foreach span $spans {
      lassign $span lo hi
      if {$cut_hi <= $lo || $cut_lo >= $hi} {
        lappend kept $span
        continue
      }
      if {$cut_lo > $lo} {
        lappend kept [list $lo $cut_lo]
      }
      if {$cut_hi < $hi} {
        lappend kept [list $cut_hi $hi]
      }
    }
    set spans $kept
  }
  return $spans
}

# A blocking rectangle on a layer: every candidate track that it comes
# nearer than spacing plus half a width to loses the rectangle's extent
# along the track plus the end-of-line margin
proc keepout_block {layer xlo ylo xhi yhi} {
  upvar 1 tracks tracks cuts cuts pitch pitch width width spacing spacing horizontal horizontal origin origin
  if {![dict exists $pitch $layer]} {
    return
  }
  set p [dict get $pitch $layer]
  set clear [expr {[dict get $width $layer] / 2 + [dict get $spacing $layer]}]
  set margin [expr {3 * $p}]
  if {[dict get $horizontal $layer]} {
    set across_lo $ylo; set across_hi $yhi; set along_lo $xlo; set along_hi $xhi
  } else {
    set across_lo $xlo; set across_hi $xhi; set along_lo $ylo; set along_hi $yhi
  }
  set o [dict get $origin $layer]
  # First track on the grid whose distance is under the clearance
  set first [expr {$o + int(ceil(double($across_lo - $clear + 1 - $o) / $p)) * $p}]
  for {set t $first} {$t < $across_hi + $clear} {incr t $p} {
    if {[dict exists $tracks "$layer,$t"]} {
      dict lappend cuts "$layer,$t" [list [expr {$along_lo - $margin}] [expr {$along_hi + $margin}]]
    }
  }
}

# Creates the obstructions and returns them
proc keepout_create {block layers} {
  set tech [$block getTech]
  set min_segment 1000
  set min_span 300
  set pitch [dict create]
  set width [dict create]
  set spacing [dict create]
  set horizontal [dict create]
  set origin [dict create]
  foreach name $layers {
    set layer [$tech findLayer $name]
    dict set pitch $name [$layer getPitch]
    dict set width $name [$layer getWidth]
    dict set spacing $name [$layer getSpacing]
    dict set horizontal $name [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    if {[dict get $horizontal $name]} {
      set first [lindex [$grid getGridY] 0]
    } else {
      set first [lindex [$grid getGridX] 0]
    }
    dict set origin $name [expr {$first % [$layer getPitch]}]
  }
  # Candidate tracks beside the input port nets, key layer,coordinate
  set tracks [dict create]
  set keep_nets 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    incr keep_nets
    lassign [wire_shapes [$net getWire]] segments points
    foreach segment $segments {
      lassign $segment name x1 y1 x2 y2
      if {![dict exists $pitch $name]} {
        continue
      }
      if {[dict get $horizontal $name]} {
        if {$y1 != $y2 || $x2 - $x1 < $min_segment} {
          continue
        }
        set across $y1; set lo $x1; set hi $x2
      } else {
        if {$x1 != $x2 || $y2 - $y1 < $min_segment} {
          continue
        }
        set across $x1; set lo $y1; set hi $y2
      }
      set p [dict get $pitch $name]
      if {($across - [dict get $origin $name]) % $p != 0} {
        continue
      }
      foreach k {-2 -1 1 2} {
        dict lappend tracks "$name,[expr {$across + $k * $p}]" [list $lo $hi]
      }
    }
  }
  # Cuts from every shape on the keep-out layers
  set cuts [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lassign [wire_shapes $wire] segments points
      foreach segment $segments {
        lassign $segment name x1 y1 x2 y2
        if {[dict exists $pitch $name]} {
          set half [expr {[dict get $width $name] / 2}]
          keepout_block $name [expr {$x1 - $half}] [expr {$y1 - $half}] [expr {$x2 + $half}] [expr {$y2 + $half}]
        }
      }
      foreach point $points {
        lassign $point name x y
        if {[dict exists $pitch $name]} {
          set pad [dict get $width $name]
          keepout_block $name [expr {$x - $pad}] [expr {$y - $pad}] [expr {$x + $pad}] [expr {$y + $pad}]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set box_layers {}
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set box_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set box_layers [list [[$sbox getTechLayer] getName]]
        }
        foreach name $box_layers {
          keepout_block $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        keepout_block [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    keepout_block [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      foreach name $layers {
        keepout_block $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  # The die edge counts as a blocker along and across
  set die [$block getDieArea]
  set obstructions {}
  set total 0
  dict for {key spans} $tracks {
    lassign [split $key ,] name across
    set layer [$tech findLayer $name]
    set half [expr {[dict get $width $name] / 2}]
    set margin [expr {3 * [dict get $pitch $name]}]
    if {[dict get $horizontal $name]} {
      set die_lo [$die xMin]; set die_hi [$die xMax]; set across_lo [$die yMin]; set across_hi [$die yMax]
    } else {
      set die_lo [$die yMin]; set die_hi [$die yMax]; set across_lo [$die xMin]; set across_hi [$die xMax]
    }
    if {$across - $half < $across_lo + $margin || $across + $half > $across_hi - $margin} {
      continue
    }
    # Merge the spans of this track
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span lo hi
      if {[llength $merged] > 0 && $lo <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($hi, [lindex $merged end 1])}]
      } else {
        lappend merged [list $lo $hi]
      }
    }
    set pieces [keepout_subtract $merged [list [list -1000000000 [expr {$die_lo + $margin}]] [list [expr {$die_hi - $margin}] 1000000000]]]
    if {[dict exists $cuts $key]} {
      set pieces [keepout_subtract $pieces [dict get $cuts $key]]
    }
    foreach piece $pieces {
      lassign $piece lo hi
      if {$hi - $lo < $min_span} {
        continue
      }
      if {[dict get $horizontal $name]} {
        lappend obstructions [odb::dbObstruction_create $block $layer $lo [expr {$across - $half}] $hi [expr {$across + $half}]]
      } else {
        lappend obstructions [odb::dbObstruction_create $block $layer [expr {$across - $half}] $lo [expr {$across + $half}] $hi]
      }
      incr total [expr {$hi - $lo}]
    }
  }
  puts [format "eco1_keepout: %d obstructions, %.1f um of track, beside %d input port nets" \
            [llength $obstructions] [expr {$total / double([$block getDbUnitsPerMicron])}] $keep_nets]
  return [list $obstructions $total $keep_nets]
}

proc keepout_remove {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
