# M6 LANDINGS
# pdngen stacks the M5 to M8 vias across the whole width of an M8 strap, and
# the M6 landing of a 20-row stack (1.57 um) breaks the deck's 640 nm limit on
# an upright M6 width (M6.W.2, 1,127 markers on the second layout). Each stack
# is drawn again as two stacks of eight rows at the ends of the span that its
# V5, V6 and V7 arrays share, every layer's cuts on the same rows, so that V7
# keeps its M7 enclosure from V6. pdngen sizes each array to its own overlap,
# and splitting them one by one left V7 a row off its M7 (V7.M7.EN.1) and a
# 690 nm M6 patch where V5's M5 enclosure was wide. Each new stack gets an M6
# patch over the M6 of its V5 and V6 arrays only: without one, the enclosures
# of unequal width made a stepped M6 shape (M6.AUX.3, "M6 may not bend").
# A stack of 9 to 16 rows, where an M8 strap ends over a partition's edge, is
# removed.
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

# Cut span of a one-column via array in y, centred on its box.
proc cut_span {box} {
  set params [[$box getBlockVia] getViaParams]
  set rows [$params getNumCutRows]
  set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]}]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  list [expr {$centre - $height / 2}] [expr {$centre + $height / 2}]
}

proc stack_via {box} {
  if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![[$box getBlockVia] hasParams]} {
    return ""
  }
  set params [[$box getBlockVia] getViaParams]
  set cut [[$params getCutLayer] getName]
  if {$cut ni {V5 V6 V7} || [$params getNumCutCols] != 1} {
    return ""
  }
  return $cut
}

# A short stack whose arrays differ, such as the two V7 rows over one V6 row
# under the thin strap at the core's top edge, is drawn again with every
# array on the rows that they share.
proc align_stack {block swire stack low high} {
  set params [[[lindex $stack 0] getBlockVia] getViaParams]
  set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
  set rows [expr {int(($high - $low + [$params getYCutSpacing]) / $pitch)}]
  set x [expr {([[lindex $stack 0] xMin] + [[lindex $stack 0] xMax]) / 2}]
  set centre [expr {($low + $high) / 2}]
  set type [[lindex $stack 0] getWireShapeType]
  set vias [lmap box $stack {$box getBlockVia}]
  foreach box $stack {
    odb::dbSBox_destroy $box
  }
  if {$rows < 1} {
    return [llength $stack]
  }
  foreach via $vias {
    odb::dbSBox_create $swire [landing_via $block $via $rows] $x $centre $type
  }
  return [llength $stack]
}

proc split_landings {block} {
  global landing_rows
  set m6 [[$block getTech] findLayer M6]
  set limit [expr {round(0.64 * [$block getDbUnitsPerMicron])}]
  set edited 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      # STACKS
      # The arrays of one stack share their x centre and overlap in y.
      set columns {}
      set patches {}
      foreach box [$swire getWires] {
        if {[stack_via $box] ne ""} {
          dict lappend columns [expr {[$box xMin] + [$box xMax]}] $box
        } elseif {![$box isVia] && [$box getTechLayer] eq $m6 && [$box yMax] - [$box yMin] > $limit} {
          dict lappend patches [expr {[$box xMin] + [$box xMax]}] $box
        }
      }
      set stacks {}
      dict for {centre boxes} $columns {
        set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
        set stack {}
        set top ""
        foreach box $boxes {
          if {$top ne "" && [$box yMin] >= $top} {
            lappend stacks $stack
            set stack {}
            set top ""
          }
          lappend stack $box
          set top [expr {$top eq "" ? [$box yMax] : max($top, [$box yMax])}]
        }
        lappend stacks $stack
      }

      foreach stack $stacks {
        set tall 0
        foreach box $stack {
          if {[[[$box getBlockVia] getViaParams] getNumCutRows] > $landing_rows} {
            set tall 1
          }
        }
        # Shared span and the pitch of its rows
        set low ""
        set high ""
        set aligned 1
        foreach box $stack {
          lassign [cut_span $box] span_low span_high
          if {$low ne "" && ($span_low != $low || $span_high != $high)} {
            set aligned 0
          }
          set low [expr {$low eq "" ? $span_low : max($low, $span_low)}]
          set high [expr {$high eq "" ? $span_high : min($high, $span_high)}]
        }
        if {!$tall} {
          if {!$aligned} {
            incr edited [align_stack $block $swire $stack $low $high]
          }
          continue
        }
        set x0 [tcl::mathfunc::min {*}[lmap box $stack {$box xMin}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $stack {$box xMax}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $stack {$box yMin}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $stack {$box yMax}]]
        set x [expr {($x0 + $x1) / 2}]
        set type [[lindex $stack 0] getWireShapeType]
        set kept {}
        foreach box $stack {
          lappend kept [list [$box getBlockVia] [stack_via $box]]
          odb::dbSBox_destroy $box
          incr edited
        }
        # pdngen's M6 patch of the stack's full height
        set centre_key [expr {$x0 + $x1}]
        if {[dict exists $patches $centre_key]} {
          set left {}
          foreach box [dict get $patches $centre_key] {
            if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
              odb::dbSBox_destroy $box
              incr edited
            } else {
              lappend left $box
            }
          }
          dict set patches $centre_key $left
        }
        set params [[lindex $kept 0 0] getViaParams]
        set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
        set height [expr {$landing_rows * [$params getYCutSize] + ($landing_rows - 1) * [$params getYCutSpacing]}]
        if {$high - $low < 2 * $height + $pitch} {
          continue
        }
        # Two stacks at the span's ends, each with its M6 patch
        set patch_x0 ""
        set patch_x1 ""
        set reach 0
        foreach item $kept {
          lassign $item via cut
          set params [$via getViaParams]
          if {$cut eq "V5"} {
            set reach [expr {max($reach, [$params getYTopEnclosure])}]
          } elseif {$cut eq "V6"} {
            set reach [expr {max($reach, [$params getYBottomEnclosure])}]
            set half [expr {[$params getXCutSize] / 2 + [$params getXBottomEnclosure]}]
            set patch_x0 [expr {$x - $half}]
            set patch_x1 [expr {$x + $half}]
          }
        }
        foreach centre [list [expr {$low + $height / 2}] [expr {$high - $height / 2}]] {
          foreach item $kept {
            lassign $item via cut
            odb::dbSBox_create $swire [landing_via $block $via $landing_rows] $x $centre $type
          }
          if {$patch_x0 ne ""} {
            odb::dbSBox_create $swire $m6 $patch_x0 [expr {$centre - $height / 2 - $reach}] \
              $patch_x1 [expr {$centre + $height / 2 + $reach}] $type
          }
        }
      }
    }
  }
  return $edited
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
