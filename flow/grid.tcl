# M6 LANDINGS
# pdngen stacks the M5 to M8 vias across the whole width of an M8 strap, and
# the M6 landing of a 20-row stack (1.57 um) breaks the deck's 640 nm limit on
# an upright M6 width (M6.W.2, 1,127 markers on the second layout). Each such
# via becomes two of eight rows (614 nm) at the ends of its array. A stack of
# 9 to 16 rows, where an M8 strap ends over a partition's edge, is removed:
# cut to eight rows, its arrays of 12 and 13 rows no longer lined up and left
# V7 short of its M7 enclosure. pdngen also lays an M6 patch of the stack's
# full height under it. That patch goes, and each new stack gets a patch of
# its own over its M6 landing: without one, the V5 and V6 enclosures of
# unequal width made a stepped M6 shape (M6.AUX.3, "M6 may not bend").
set landing_rows 8

proc landing_via {block via rows} {
  set name [$via getName]_rows$rows
  set short [$block findVia $name]
  if {$short eq "NULL"} {
    set short [odb::dbVia_create $block $name]
    if {[$via getViaGenerateRule] ne "NULL"} {
      $short setViaGenerateRule [$via getViaGenerateRule]
    }
    set params [$via getViaParams]
    $params setNumCutRows $rows
    $short setViaParams $params
  }
  return $short
}

proc landing_vias {swire cut_layer rows} {
  set vias {}
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] hasParams]} {
      set params [[$box getBlockVia] getViaParams]
      if {[[$params getCutLayer] getName] eq $cut_layer && [$params getNumCutRows] == $rows} {
        lappend vias $box
      }
    }
  }
  return $vias
}

proc patch_landings {block swire} {
  global landing_rows
  set m6 [[$block getTech] findLayer M6]
  set lower {}
  foreach box [landing_vias $swire V5 $landing_rows] {
    dict set lower [expr {[$box xMin] + [$box xMax]}],[expr {[$box yMin] + [$box yMax]}] $box
  }
  set patches {}
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m6} {
      dict set patches [$box xMin],[$box yMin],[$box xMax],[$box yMax] 1
    }
  }
  set patched 0
  foreach upper [landing_vias $swire V6 $landing_rows] {
    set key [expr {[$upper xMin] + [$upper xMax]}],[expr {[$upper yMin] + [$upper yMax]}]
    if {![dict exists $lower $key]} {
      continue
    }
    set below [dict get $lower $key]
    set y0 [expr {min([$below yMin], [$upper yMin])}]
    set y1 [expr {max([$below yMax], [$upper yMax])}]
    if {[dict exists $patches [$upper xMin],$y0,[$upper xMax],$y1]} {
      continue
    }
    odb::dbSBox_create $swire $m6 [$upper xMin] $y0 [$upper xMax] $y1 [$upper getWireShapeType]
    incr patched
  }
  return $patched
}

proc split_landings {block} {
  global landing_rows
  set tech [$block getTech]
  set limit [expr {round(0.64 * [$block getDbUnitsPerMicron])}]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![[$box getBlockVia] hasParams]} {
          continue
        }
        set via [$box getBlockVia]
        set params [$via getViaParams]
        set rows [$params getNumCutRows]
        if {[[$params getCutLayer] getName] ni {V5 V6 V7} || [$params getNumCutCols] != 1 || $rows <= $landing_rows} {
          continue
        }
        set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr split
        if {$rows <= 2 * $landing_rows} {
          continue
        }
        set short [landing_via $block $via $landing_rows]
        set shift [expr {($rows - $landing_rows) * $pitch / 2}]
        foreach offset [list -$shift $shift] {
          odb::dbSBox_create $swire $short $x [expr {$y + $offset}] $type
        }
      }
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"
            && [$box yMax] - [$box yMin] > $limit && [$box xMax] - [$box xMin] < $limit} {
          odb::dbSBox_destroy $box
          incr split
        }
      }
      incr split [patch_landings $block $swire]
    }
  }
  return $split
}

# CHANNEL STRAPS
# pdngen runs the core's M5 straps on past the last row into the channel
# beside a partition, for one via stack to the M8 strap over the partition's
# edge. On the second layout those ends sat beside the pipes' pins, and the
# router left ten markers against them that no iteration cleared. A strap end
# within 3 um of a partition and more than 0.5 um past its last via from
# below is cut back to that via, and the vias beyond it are removed. Short
# stubs, such as those under the south pipes, reach M8 only at such an end
# and keep it.
proc cut_strap_back {net swire strap side} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [$strap getTechLayer]
  set x0 [$strap xMin]
  set y0 [$strap yMin]
  set x1 [$strap xMax]
  set y1 [$strap yMax]
  # The vias on the strap, and the landings of its via stacks, lie within
  # its width.
  set vias {}
  set keep ""
  foreach box [$swire getWires] {
    if {$box eq $strap || [$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    lappend vias $box
    if {![$box isVia]} {
      continue
    }
    set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
    if {[$via getTopLayer] eq $layer} {
      set end [expr {$side eq "top" ? [$box yMax] : [$box yMin]}]
      if {$keep eq "" || ($side eq "top" && $end > $keep) || ($side eq "bottom" && $end < $keep)} {
        set keep $end
      }
    }
  }
  if {$keep eq ""} {
    utl::error FLW 93 "[$net getName] strap at [expr {$x0 / double($dbu)}] um has no via from below"
  }
  # A box that reaches past the kept via belongs to a stack beyond it.
  foreach box $vias {
    if {($side eq "top" && [$box yMax] > $keep) || ($side eq "bottom" && [$box yMin] < $keep)} {
      lappend ::destroyed_boxes $box
      odb::dbSBox_destroy $box
    }
  }
  set type [$strap getWireShapeType]
  lappend ::destroyed_boxes $strap
  odb::dbSBox_destroy $strap
  if {$side eq "top"} {
    return [odb::dbSBox_create $swire $layer $x0 $y0 $x1 $keep $type]
  }
  return [odb::dbSBox_create $swire $layer $x0 $keep $x1 $y1 $type]
}

proc strap_reach {swire strap side} {
  set layer [$strap getTechLayer]
  set last ""
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box xMax] <= [$strap xMin] || [$box xMin] >= [$strap xMax]
        || [$box yMax] <= [$strap yMin] || [$box yMin] >= [$strap yMax]} {
      continue
    }
    set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
    if {[$via getTopLayer] ne $layer} {
      continue
    }
    set end [expr {$side eq "top" ? [$box yMax] : [$box yMin]}]
    if {$last eq "" || ($side eq "top" && $end > $last) || ($side eq "bottom" && $end < $last)} {
      set last $end
    }
  }
  if {$last eq ""} {
    return 0
  }
  expr {$side eq "top" ? [$strap yMax] - $last : $last - [$strap yMin]}
}

# A via or landing within the strap's width that reaches past its end is left
# from a stack beyond it.
proc drop_beyond_end {swire strap side} {
  set dropped {}
  foreach box [$swire getWires] {
    if {$box eq $strap || [$box xMin] < [$strap xMin] || [$box xMax] > [$strap xMax]} {
      continue
    }
    if {($side eq "top" && [$box yMax] > [$strap yMax] && [$box yMin] < [$strap yMax] + 1000)
        || ($side eq "bottom" && [$box yMin] < [$strap yMin] && [$box yMax] > [$strap yMin] - 1000)} {
      lappend dropped $box
      lappend ::destroyed_boxes $box
      odb::dbSBox_destroy $box
    }
  }
  return $dropped
}

proc cut_channel_straps {block} {
  global partitions
  set dbu [$block getDbUnitsPerMicron]
  set near [expr {round(3.0 * $dbu)}]
  set past [expr {round(0.5 * $dbu)}]
  set long [expr {round(20.0 * $dbu)}]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      set box [$inst getBBox]
      lappend edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set cut 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      # The straps are listed before any cut, since a cut destroys the boxes
      # within the strap's width beyond its last via. M9 straps are left whole:
      # their width spans the lower grid's stacks and M5 straps, which a cut
      # took with it once the M8 straps moved.
      set straps [lmap strap [$swire getWires] {
        expr {![$strap isVia] && [$strap yMax] - [$strap yMin] >= $long
          && [[$strap getTechLayer] getName] ne "M9" ? $strap : [continue]}
      }]
      set ::destroyed_boxes {}
      foreach strap $straps {
        if {$strap in $::destroyed_boxes} {
          continue
        }
        foreach side {top bottom} {
          set end [expr {$side eq "top" ? [$strap yMax] : [$strap yMin]}]
          set beside 0
          foreach edge $edges {
            lassign $edge px0 py0 px1 py1
            if {[$strap xMax] > $px0 && [$strap xMin] < $px1
                && (abs($end - $py0) <= $near || abs($end - $py1) <= $near)} {
              set beside 1
            }
          }
          if {!$beside} {
            continue
          }
          if {[strap_reach $swire $strap $side] > $past} {
            set strap [cut_strap_back $net $swire $strap $side]
            incr cut
          }
          incr cut [llength [drop_beyond_end $swire $strap $side]]
        }
      }
    }
  }
  return $cut
}
