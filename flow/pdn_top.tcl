# TOP GRID
# M8 and M9 carry the supply from the bumps, VDD and VSS each on a 50 um
# pitch, so every group of M9 straps lies under one column of bumps. Over a
# partition the M8 straps drop straight onto its M5 straps. The via arrays get
# explicit cut pitches because pdngen's defaults break the V6 and V8 spacing
# rules.
# The deck allows M9 4 um wide at most, and one such strap a column left
# 12 mV between a bump and the pipe beside it on the second layout (M9 is
# 0.4 ohm a square). Each column is three straps 7 um apart under the 16 um
# pad, since pdngen drops a strap of the same net within 3 um of another.
#
# Sign-off draws a partition's whole current in at the middle row of its M5
# straps. The count's 80 mA then ran up to 2.3 um of 0.12 um M5 to the nearest
# M8 crossing of its net, 11 of the 17 mV of drop on the third layout. So each
# VSS and VDD pair of M8 straps lies 1.1 um apart, just over the deck's 1 um
# for long edges, and one pair straddles the count's middle row, 0.35 um from
# the VSS strap, which has the longer way to its M9 columns. That strap then
# carries most of the count's current to the columns, so the straps are 2 um
# wide, the technology's limit for M8. Each strip between the pipes and the
# core's edges takes one whole strap at its inner edge and leaves pdngen room
# for a thin strap of the other net at the core's edge, or it cannot close
# the strip (PDN-0179). The pitch, 8.805 um, meets both strips from the
# count's middle row, and only 8.802 to 8.809 um would.
set bump_pitch 50.0

proc top_grid {} {
  global partitions bump_pitch
  set m9_straps {-7.0 0.0 7.0}
  set m8_width 2.0
  set m8_spacing 1.1
  set m8_pitch 8.805
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count_box [[$block findInst u_count] getBBox]
  set count_middle [expr {([$count_box yMin] + [$count_box yMax]) / 2.0 / $dbu}]
  set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set m8_vss_gap 0.35
  set m8_offset [expr {fmod($count_middle - $m8_vss_gap - $m8_width / 2 - $core_y0, $m8_pitch)}]
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
  foreach net {VSS VDD} column [list [expr {$bump_pitch / 4}] [expr {3 * $bump_pitch / 4}]] {
    foreach shift $m9_straps {
      add_pdn_stripe -grid core -layer M9 -nets $net -width 4.0 -spacing 1.5 -pitch $bump_pitch \
        -offset [expr {$column + $shift - 2.0}]
    }
  }
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  define_pdn_grid -name partitions -macro -cells $partitions -voltage_domains CORE
  add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.08 0.08}
}

# BUMPS
# Sign-off feeds the top at its bumps, VDD and VSS in a checkerboard on the
# 50 um pitch, each bump over its own net's group of M9 straps. A 16 um pad
# touches each strap along 16 um, so each bump gives three points 6 um apart
# on every strap of its group.
proc write_bumps {} {
  global build bump_pitch
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top_row [expr {double([[$block getCoreArea] yMax]) / $dbu - 8.0}]
  set sources [open $build/bumps.toml w]
  foreach net {VDD VSS} first_row [list [expr {$bump_pitch / 4}] [expr {3 * $bump_pitch / 4}]] {
    set columns {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
          lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
      }
    }
    set points {}
    foreach x [lsort -real -unique $columns] {
      for {set y $first_row} {$y <= $top_row} {set y [expr {$y + $bump_pitch}]} {
        foreach offset {-6 0 6} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
      }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
  }
  close $sources
}

# STRIP CEILING
# Global placement at a density of 0.70 packed the departure buffers against
# the count partition's dec pins, and the tree and its repair then filled the
# strip between the count and the island's memories to over 90%, where the
# detailed router did not converge. The strip gets a ceiling of 60% for global
# placement alone. The top's placement step removes it again, because the
# detailed placer stalled with it in place.
create_blockage -region {168 55 225 185} -max_density 60
