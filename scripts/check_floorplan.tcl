# TARGETS
set targets {
  mre_pipe    {utilization 54 chains 8 top_layer M5}
  mre_count   {utilization 52 chains 8 top_layer M5}
  halyard_mre {utilization {} chains 9 top_layer M7}
}
set utilization_tolerance 3.0        ;# points, placed cells and macros over the core
set halo_target 2.0                  ;# um of keep-out around every macro
set pipe_corner_length 30.0          ;# um from the pipe's east corner for its inner pins
set partition_channel 12.0           ;# um, widest channel between two partitions
set bank_reach 55.0                  ;# um from the crossbar centre to a bank's centre
# A pipe stands off the die edge by its halo and a band of six rows that holds
# the port buffers of the copy and departure ports (4.86 um as built).
set edge_gap 5.0                     ;# um from a pipe's outer edge to the die edge
set seam_offset 1.0                  ;# um from the island's centre line to the seam

set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# INPUT
# CHECK_INPUT names an .odb, or a DEF read with the kit's LEFs. The level is
# the design's name.
set input $::env(CHECK_INPUT)
set root [file normalize [file dirname [info script]]/..]
if {[file extension $input] eq ".def"} {
  set handle [open $input]
  regexp -line {^DESIGN\s+(\S+)\s*;} [read $handle] -> level
  close $handle
} else {
  read_db $input
  set level [[ord::get_db_block] getName]
}
if {![dict exists $targets $level]} {
  puts "FAIL unknown level $level"
  exit 1
}
source $root/flow/settings.tcl
if {[file extension $input] eq ".def"} {
  read_lef $tech_lef
  foreach path [concat $cell_lefs $macro_lefs] {
    read_lef $path
  }
  # A top-level case brings abstracts of its partitions in a LEF of its own.
  if {[file exists [file rootname $input].lef]} {
    read_lef [file rootname $input].lef
  }
  if {[catch {read_def $input} message]} {
    puts "FAIL cannot read $input: $message"
    exit 1
  }
}
set goal [dict get $targets $level]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
puts "level $level from $input"

# FLOW SETTINGS
set top_layer [dict get $goal top_layer]
result [expr {$max_route_layer eq $top_layer}] "flow routes signals up to $max_route_layer (target $top_layer)"
result [expr {$is_partition ? $supply_pin_layer eq "M5" : $supply_pin_layer eq "M9"}] "flow puts supply pins on $supply_pin_layer"
result [expr {$macro_halo >= $halo_target}] "flow keeps $macro_halo um around macros (target $halo_target)"
if {[dict get $goal utilization] ne ""} {
  result [expr {abs(100 * $target_utilization - [dict get $goal utilization]) < 0.01}] \
    "flow sizes the core for [expr {100 * $target_utilization}]% (target [dict get $goal utilization]%)"
}

# UTILIZATION
set core [$block getCoreArea]
if {[$core dx] == 0} {
  set core [$block getDieArea]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {[dict get $goal utilization] ne ""} {
  set target [dict get $goal utilization]
  result [expr {abs($utilization - $target) <= $utilization_tolerance}] \
    [format "utilization %.1f%% (target %d%% within %.0f points)" $utilization $target $utilization_tolerance]
}

# KEEP-OUTS
# No cell may enter the halo around a macro.
set halo [expr {round($halo_target * $dbu) - 1}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    if {![$cell isPlaced]} {
      continue
    }
    set cbox [$cell getBBox]
    if {[$cbox xMin] < $x2 && [$cbox xMax] > $x1 && [$cbox yMin] < $y2 && [$cbox yMax] > $y1} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$cell getName] inside the halo of [$macro getName]"
      }
    }
  }
}
result [expr {$intruders == 0}] "$intruders cell overlaps with macro halos of $halo_target um"

# PINS
# Each port's side and layer by name.
set die [$block getDieArea]
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc expected_side {level name} {
  switch $level {
    mre_pipe {
      return [expr {[regexp {^(copy|dep)_} $name] ? "north" : "south"}]
    }
    mre_count {
      if {[string match free_* $name]} { return west }
      if {[string match dec_* $name]} { return east }
      return north
    }
    default {
      if {[regexp {^(copy|dep)([0-3])_} $name -> kind pipe]} {
        return [expr {$pipe < 2 ? "north" : "south"}]
      }
      return west
    }
  }
}

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set misplaced 0
set high 0
set far 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [side_of $bterm]
  if {$side ne [expected_side $level $name]} {
    incr misplaced
    if {$misplaced <= 5} {
      puts "  $name on the $side edge, expected [expected_side $level $name]"
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > [lsearch $layer_order $top_layer]} {
        incr high
      }
    }
  }
  if {$level eq "mre_pipe" && $side eq "south" && [um [expr {[$die xMax] - [[$bterm getBBox] xMin]}]] > $pipe_corner_length} {
    incr far
  }
}
result [expr {$misplaced == 0}] "$misplaced ports on the wrong edge"
result [expr {$high == 0}] "$high port shapes above $top_layer"
if {$level eq "mre_pipe"} {
  result [expr {$far == 0}] "$far inner pins further than $pipe_corner_length um from the east corner"
}

# MACROS
proc macros_of {master_name} {
  global macros
  set result {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend result $inst
    }
  }
  return $result
}

proc by_name {a b} {
  expr {[$a getName] eq [$b getName] ? 0 : ([lsort -dictionary [list [$a getName] [$b getName]]] eq [list [$a getName] [$b getName]] ? -1 : 1)}
}

# A facing pair is an MY macro whose pin edge (east) looks across a channel
# at an R0 macro's pin edge (west), both on one row.
proc facing_pairs {masters} {
  set pairs 0
  foreach left $masters {
    if {[$left getOrient] ne "MY"} {
      continue
    }
    foreach right $masters {
      set a [$left getBBox]
      set b [$right getBBox]
      if {[$right getOrient] eq "R0" && [$a yMin] == [$b yMin] && [$b xMin] > [$a xMax]} {
        set between 0
        foreach other $masters {
          set c [$other getBBox]
          if {$other ne $left && $other ne $right && [$c xMin] < [$b xMin] && [$c xMax] > [$a xMax] && [$c yMin] < [$a yMax] && [$c yMax] > [$a yMin]} {
            set between 1
          }
        }
        if {!$between} {
          incr pairs
        }
      }
    }
  }
  return $pairs
}

switch $level {
  mre_pipe {
    set queue [macros_of fakeregfile_128x64]
    result [expr {[llength $queue] == 2 && [facing_pairs $queue] == 1}] "queue register files form one facing pair"
  }
  mre_count {
    set banks [macros_of fakeram7_256x32]
    result [expr {[llength $banks] == 16 && [facing_pairs $banks] == 8}] "16 count banks form 8 facing pairs"
  }
  halyard_mre {
    set pipes [lsort -command by_name [macros_of mre_pipe]]
    set count [lindex [macros_of mre_count] 0]
    set table [lindex [macros_of fakeram7_256x256] 0]
    result [expr {[llength $pipes] == 4 && $count ne ""}] \
      "[llength $pipes] pipes and [llength [macros_of mre_count]] count partition (target 4 and 1)"
    if {[llength $pipes] != 4 || $count eq ""} {
      puts "$failures failed"
      exit 1
    }
    set die_width [um [$die dx]]
    set die_height [um [$die dy]]
    result [expr {abs($die_width / $die_height - 1.5) < 0.01}] \
      [format "die %.2f x %.2f um, aspect %.3f (target 1.5)" $die_width $die_height [expr {$die_width / $die_height}]]

    # Orientations
    set orients [lmap pipe $pipes {$pipe getOrient}]
    result [expr {$orients eq {R0 MY MX R180}}] "pipes 0 to 3 are $orients (target R0 MY MX R180)"
    result [expr {[$count getOrient] eq "R0"}] "count partition is [$count getOrient], free pins facing west (target R0)"

    # Pipe rows at the die edge
    foreach pipe $pipes index {0 1 2 3} {
      set box [$pipe getBBox]
      set gap [um [expr {$index < 2 ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin]}]]
      result [expr {$gap <= $edge_gap}] \
        [format "[$pipe getName] %.2f um from the [expr {$index < 2 ? "north" : "south"}] die edge (at most %.1f)" $gap $edge_gap]
    }

    # West column
    set count_box [$count getBBox]
    set south_west [expr {[$count_box xMax] <= [[[lindex $pipes 2] getBBox] xMin] && [$count_box yMax] + [$count_box yMin] < [$die yMax] + [$die yMin]}]
    result $south_west "count partition west of u_pipe2 in the south part"
    if {$table eq ""} {
      result 0 "no group table"
    } else {
      set table_box [$table getBBox]
      result [expr {[$table getOrient] eq "R0"}] "group table is [$table getOrient], pins facing west (target R0)"
      set north_west [expr {[$table_box xMax] <= [[[lindex $pipes 0] getBBox] xMin] && [$table_box yMin] >= [$count_box yMax]}]
      result $north_west "group table west of u_pipe0 and north of the count partition"
    }

    # Channels
    # A partition's channel is the gap to the nearest partition east of it
    # that shares some of its height. A negative gap is an overlap.
    set blocks [concat $pipes [list $count]]
    foreach a $blocks {
      set box_a [$a getBBox]
      set next ""
      foreach b $blocks {
        set box_b [$b getBBox]
        if {[$box_b xMin] > [$box_a xMin] && [$box_b yMin] < [$box_a yMax] && [$box_b yMax] > [$box_a yMin]} {
          if {$next eq "" || [$box_b xMin] < [[$next getBBox] xMin]} {
            set next $b
          }
        }
      }
      if {$next ne ""} {
        set gap [um [expr {[[$next getBBox] xMin] - [$box_a xMax]}]]
        result [expr {$gap >= 0 && $gap <= $partition_channel}] \
          [format "channel %.2f um between [$a getName] and [$next getName] (at most %.0f)" $gap $partition_channel]
      }
    }

    # Partition pins
    # Copy and departure pins lie on the pipe's edge at the die edge, every
    # other pin within reach of the seam of the pipe's row.
    foreach pipe $pipes index {0 1 2 3} {
      set neighbour [lindex $pipes [expr {$index ^ 1}]]
      set seam [expr {($index % 2 ? [[$pipe getBBox] xMin] + [[$neighbour getBBox] xMax] : [[$pipe getBBox] xMax] + [[$neighbour getBBox] xMin]) / 2.0}]
      set off_edge 0
      set off_seam 0
      foreach iterm [$pipe getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [llength [[$iterm getMTerm] getMPins]] == 0} {
          continue
        }
        set box [$iterm getBBox]
        if {[regexp {^(copy|dep)_} [[$iterm getMTerm] getName]]} {
          set gap [expr {$index < 2 ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin]}]
          if {[um $gap] > $edge_gap} {
            incr off_edge
          }
        } elseif {[um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $seam)}]] > $pipe_corner_length} {
          incr off_seam
        }
      }
      result [expr {$off_edge == 0}] "$off_edge copy and departure pins of [$pipe getName] off the die edge"
      result [expr {$off_seam == 0}] "$off_seam inner pins of [$pipe getName] further than $pipe_corner_length um from the seam"
    }

    # Each copy or departure port lies on the outer edge of its own pipe.
    set stray 0
    foreach bterm [$block getBTerms] {
      if {[regexp {^(copy|dep)([0-3])_} [$bterm getName] -> kind index]} {
        set box [$bterm getBBox]
        set pipe_box [[lindex $pipes $index] getBBox]
        if {[$box xMin] < [$pipe_box xMin] || [$box xMax] > [$pipe_box xMax]} {
          incr stray
          if {$stray <= 5} {
            puts "  [$bterm getName] outside the span of [[lindex $pipes $index] getName]"
          }
        }
      }
    }
    result [expr {$stray == 0}] "$stray copy and departure ports outside their pipe's span"

    # Island
    set banks [macros_of fakeram_256x64]
    result [expr {[llength $banks] == 8 && [facing_pairs $banks] == 4}] "8 node banks form 4 facing pairs"
    if {[llength $banks] > 0} {
      set xs {}
      set ys {}
      foreach bank $banks {
        set box [$bank getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
      set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
      set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
      set reach 0.0
      foreach bank $banks {
        set box [$bank getBBox]
        set d [um [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $cx, ([$box yMin] + [$box yMax]) / 2.0 - $cy)}]]
        set reach [expr {max($reach, $d)}]
      }
      result [expr {$reach <= $bank_reach}] [format "farthest bank %.1f um from the crossbar centre (target %.0f)" $reach $bank_reach]
      set seam [expr {([[[lindex $pipes 0] getBBox] xMax] + [[[lindex $pipes 1] getBBox] xMin]) / 2.0}]
      result [expr {[um [expr {abs($cx - $seam)}]] <= $seam_offset}] \
        [format "island centre %.2f um from the seam of the pipe rows (at most %.1f)" [um [expr {abs($cx - $seam)}]] $seam_offset]
    }
  }
}

# SCAN
# A chain starts at a scan_in bit that reaches a scan flop's SI pin through
# buffers. A layout whose flops are not stitched yet has none and fails.
proc scan_chain_count {} {
  set chains 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    set found 0
    while {[llength $nets] > 0 && !$found} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {$pin eq "SI"} {
          set found 1
        } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        }
      }
    }
    incr chains $found
  }
  return $chains
}
set chains [scan_chain_count]
result [expr {$chains == [dict get $goal chains]}] "$chains scan chains (target [dict get $goal chains])"

puts "$failures failed"
exit [expr {$failures > 0}]
