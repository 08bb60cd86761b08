source [file dirname [info script]]/common.tcl

read_kit_lefs
read_verilog $build/synth.v
link_design $level
read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
proc snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Size of one master in um, for the macros placed below.
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [um [$master getWidth]] [um [$master getHeight]]
}

# AREA
# Scan flops replace the plain ones after global placement, so the core is
# sized for the swapped netlist. Taps, port buffers and repair took 0.5 to
# 2.5% more on the first runs, so 3% is allowed.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN?x(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set swapped [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$swapped ne "NULL"} {
      set scan_growth [expr {$scan_growth + [um [$swapped getWidth]] * [um [$swapped getHeight]] - $area}]
    }
  }
}
set placed_area [expr {($cell_area + $scan_growth) * 1.03 + $macro_area}]
utl::info FLW 10 [format "cells %.0f um2, scan swap +%.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]

# PARTITION OUTLINE
# The pipe keeps the 2:1 shape of the first estimate (119 x 61 um) and the
# count partition is square. The core sits 1.08 um inside the die on all sides.
set core_margin 1.08
if {$is_partition} {
  set aspect [dict get {mre_pipe 1.95 mre_count 1.0} $level]
  set core_area [expr {$placed_area / $target_utilization}]
  set core_height [snap [expr {sqrt($core_area / $aspect)}] [expr {2 * $row_height}]]
  set core_width [snap [expr {$core_area / $core_height}] [expr {2 * $site_width}]]
  if {$level eq "mre_count"} {
    # Four facing pairs of banks must fit across, with 18.5 um channels.
    lassign [master_size fakeram7_256x32] bank_width bank_height
    set core_width [expr {max($core_width, [snap [expr {4 * (2 * $bank_width + 18.5)}] [expr {2 * $site_width}]])}]
    set core_height [snap [expr {$core_area / $core_width}] [expr {2 * $row_height}]]
  }
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
}

# TOP OUTLINE
# The south row sets the width: a west band for the port logic, the count
# partition, and pipes 2 and 3, one channel apart. The west column, count
# below group table, sets the height, and so does the stack of two pipe rows
# with the list memory island between them. The die takes the largest of
# these at 3:2. Channels are two halos wide, so they hold no rows and serve
# routing only.
if {!$is_partition} {
  lassign [master_size mre_pipe] pipe_width pipe_height
  lassign [master_size mre_count] count_width count_height
  lassign [master_size fakeram_256x64] bank_width bank_height
  lassign [master_size fakeram7_256x256] table_width table_height
  set channel [expr {2 * $macro_halo}]
  set pair_channel 18.5
  set crossbar_band 24.0
  set island_clearance 10.0              ;# pipe rows to island
  set island_height [expr {2 * $bank_height + $crossbar_band}]

  # The pipes stand off the north and south core edges by a band of six rows
  # outside their halo, which holds the port buffers of the ports facing them.
  set port_band [snap [expr {$macro_halo + 6 * $row_height}] $row_height]

  # The band west of the count keeps rows of at least 14 um beside the count's
  # halo, for the free lanes' port gates and buffers.
  set west_band [expr {15.0 + $macro_halo}]

  set row_width [expr {2 * $core_margin + $west_band + $count_width + 2 * ($channel + $pipe_width)}]
  set column_height [expr {2 * $core_margin + $count_height + $channel + $table_height}]
  set stack_height [expr {2 * $core_margin + 2 * $port_band + 2 * $pipe_height + $island_height + 2 * $island_clearance}]
  set die_height [snap [expr {max($row_width / 1.5, $column_height, $stack_height)}] [expr {2 * $row_height}]]
  set die_width [snap [expr {1.5 * $die_height}] [expr {2 * $site_width}]]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
}
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set die_ux [um [[$block getDieArea] xMax]]
set die_uy [um [[$block getDieArea] yMax]]
utl::info FLW 11 [format "die %.2f x %.2f um" $die_ux $die_uy]

# MACROS
# place_macro rounds a macro up onto the grid that puts its pins on tracks.
# One flush with the core's upper or right edge can then stick out a few nm,
# and is moved back by whole track pitches (M4 rows of pins, M5 columns).
proc place_at {inst x y orientation} {
  global core_ux core_uy dbu
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set pitch [expr {round(0.048 * $dbu)}]
  set over_x [expr {max(0, [$box xMax] - round($core_ux * $dbu))}]
  set over_y [expr {max(0, [$box yMax] - round($core_uy * $dbu))}]
  if {$over_x > 0 || $over_y > 0} {
    lassign [$inst getLocation] lx ly
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$lx - $pitch * int(ceil(double($over_x) / $pitch))}] \
      [expr {$ly - $pitch * int(ceil(double($over_y) / $pitch))}]
  }
}

# A facing pair: the left macro mirrored so that both pin edges open into the
# channel between them.
proc place_pair {left right x y channel} {
  set width [um [[$left getMaster] getWidth]]
  place_at $left $x $y MY
  place_at $right [expr {$x + $width + $channel}] $y R0
}

if {$level eq "mre_pipe"} {
  # Both queue halves as one facing pair at the west end of the outer edge.
  lassign [macros_of fakeregfile_128x64] first second
  lassign [master_size fakeregfile_128x64] width height
  place_pair $first $second $core_lx [expr {$core_uy - $height}] 18.5

  # The channel between the pair takes no cells. Logic placed there had to
  # route around a macro to the east (M1 to M4 are blocked over both), and
  # congested global and detailed routing. It now carries only the pins' wires,
  # and the clock buffers that the tree stage fixes beside the clock pins, in
  # a few rows under a soft blockage that the placers leave alone.
  set channel_lx [[$first getBBox] xMax]
  set channel_ux [[$second getBBox] xMin]
  set channel_ly [expr {min([[$first getBBox] yMin], [[$second getBBox] yMin])}]
  set channel_uy [expr {max([[$first getBBox] yMax], [[$second getBBox] yMax])}]
  set clock_pin_ly $channel_uy
  set clock_pin_uy $channel_ly
  foreach inst [list $first $second] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        set pin [$iterm getBBox]
        set clock_pin_ly [expr {min($clock_pin_ly, [$pin yMin])}]
        set clock_pin_uy [expr {max($clock_pin_uy, [$pin yMax])}]
      }
    }
  }
  set row_pitch [expr {round($row_height * $dbu)}]
  set core_y0 [expr {round($core_ly * $dbu)}]
  set keep_ly [expr {$core_y0 + $row_pitch * (($clock_pin_ly - $core_y0) / $row_pitch - 2)}]
  set keep_uy [expr {min($channel_uy, $core_y0 + $row_pitch * (($clock_pin_uy - $core_y0) / $row_pitch + 3))}]
  set channel_blockages {}
  lappend channel_blockages [odb::dbBlockage_create $block $channel_lx $channel_ly $channel_ux $keep_ly]
  if {$keep_uy < $channel_uy} {
    lappend channel_blockages [odb::dbBlockage_create $block $channel_lx $keep_uy $channel_ux $channel_uy]
  }
  [odb::dbBlockage_create $block $channel_lx $keep_ly $channel_ux $keep_uy] setSoft
  utl::info FLW 12 [format "channel %.2f to %.2f um, clock buffer rows %.2f to %.2f um" [um $channel_lx] \
    [um $channel_ux] [um $keep_ly] [um $keep_uy]]
}

if {$level eq "mre_count"} {
  # Banks 0-7 along the north edge and 8-15 along the south edge, as facing
  # pairs. The shared queues and the free queue fill the band between.
  set banks [macros_of fakeram7_256x32]
  lassign [master_size fakeram7_256x32] width height
  set pair_width [expr {($core_ux - $core_lx) / 4.0}]
  set channel [expr {floor(($pair_width - 2 * $width) / $site_width) * $site_width}]
  for {set pair 0} {$pair < 8} {incr pair} {
    set x [expr {$core_lx + ($pair % 4) * $pair_width}]
    set y [expr {$pair < 4 ? $core_uy - $height : $core_ly}]
    place_pair [lindex $banks [expr {2 * $pair}]] [lindex $banks [expr {2 * $pair + 1}]] $x $y $channel
  }
}

if {!$is_partition} {
  # Pipes flush with the north and south core edges and packed against the
  # east one, with the count partition one channel west of pipe 2. Any width
  # to spare widens the west band.
  set pipes [macros_of mre_pipe]
  lassign [macros_of mre_count] count
  set east_x [expr {$core_ux - $pipe_width}]
  set pipe_x [expr {$east_x - $channel - $pipe_width}]
  set seam_x [expr {$pipe_x + $pipe_width + $channel / 2}]
  set north_y [expr {$core_uy - $port_band - $pipe_height}]
  set south_y [expr {$core_ly + $port_band}]
  place_at [lindex $pipes 0] $pipe_x $north_y R0
  place_at [lindex $pipes 1] $east_x $north_y MY
  place_at [lindex $pipes 2] $pipe_x $south_y MX
  place_at [lindex $pipes 3] $east_x $south_y R180
  place_at $count [expr {$pipe_x - $channel - $count_width}] $core_ly R0

  # Group table in the north-east corner of the column, one channel from
  # pipe 0, its pins facing the intake logic to the west.
  lassign [macros_of fakeram7_256x256] table
  place_at $table [expr {$pipe_x - $channel - $table_width}] [expr {$core_uy - $table_height}] R0

  # Island: banks 2p and 2p+1 form pipe p's pair, pipes 0 and 1 north,
  # 2 and 3 south. The pairs abut back to back on the seam, and the crossbar
  # takes the band between the rows, centred between the pipe rows.
  set banks [macros_of fakeram_256x64]
  set centre_y [expr {($core_ly + $core_uy) / 2}]
  set pair_width [expr {2 * $bank_width + $pair_channel}]
  foreach pipe {0 1 2 3} {
    set x [expr {$pipe % 2 ? $seam_x : $seam_x - $pair_width}]
    set y [expr {$pipe < 2 ? $centre_y + $crossbar_band / 2 : $centre_y - $crossbar_band / 2 - $bank_height}]
    place_pair [lindex $banks [expr {2 * $pipe}]] [lindex $banks [expr {2 * $pipe + 1}]] $x $y $pair_channel
  }
}

foreach inst [macros] {
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Row pieces shorter than 14 um, such as those in the channels between two
# partitions, are removed: they would be too short for a tap, and the
# channels serve routing only.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14.0

# Row pieces and their taps under the pipe's hard channel blockages go too,
# which leaves the channel's M1 and M2 free of rails for the pins' wiring.
if {[info exists channel_blockages]} {
  proc in_channel {inner outer} {
    expr {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax] \
      && [$inner yMax] > [$outer yMin] && [$inner yMin] < [$outer yMax]}
  }
  foreach blockage $channel_blockages {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [in_channel [$inst getBBox] $box]} {
        odb::dbInst_destroy $inst
      }
    }
    foreach row [$block getRows] {
      if {[in_channel [$row getBBox] $box]} {
        odb::dbRow_destroy $row
      }
    }
  }
}

# PINS
# Each side gets its pins by name. The pipe's inner pins are packed at the
# east end of its south edge, so that the four pipes' corners meet at the
# island when the pipe is mirrored.
proc ports_matching {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [regexp $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return $names
}

proc constrain_pins {pattern region} {
  set names [ports_matching $pattern]
  if {[llength $names] > 0} {
    set_io_pin_constraint -pin_names $names -region $region
  }
  return [llength $names]
}

# A port whose partition pin lies on the die edge is placed on that edge at
# the pin's own track. Its name is the pin's with the pattern replaced.
proc face_partition_pins {inst pattern replacement} {
  global die_ux die_uy
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp $pattern $pin]} {
      continue
    }
    set box [$iterm getBBox]
    set width [um [$box dx]]
    set height [um [$box dy]]
    set x [expr {[um [$box xMin]] + $width / 2}]
    set y [expr {[um [$box yMin]] + $height / 2}]
    set distances [list $x [expr {$die_ux - $x}] $y [expr {$die_uy - $y}]]
    switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
      0 { set x [expr {$width / 2}] }
      1 { set x [expr {$die_ux - $width / 2}] }
      2 { set y [expr {$height / 2}] }
      3 { set y [expr {$die_uy - $height / 2}] }
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    place_pin -pin_name [regsub $pattern $pin $replacement] -layer [[$shape getTechLayer] getName] \
      -location [list $x $y] -pin_size [list $width $height]
  }
}

if {$level eq "mre_pipe"} {
  set outer {^(copy|dep)_}
  set inner_count [llength [ports_matching "^(?!copy_|dep_)"]]
  set inner_length [expr {min($die_ux - 2.0, max(24.0, $inner_count * 0.048 * 3))}]
  constrain_pins $outer top:[expr {$die_ux / 3}]-[expr {$die_ux - 1.0}]
  constrain_pins {^(?!copy_|dep_)} bottom:[expr {$die_ux - $inner_length}]-[expr {$die_ux - 1.0}]
}

if {$level eq "mre_count"} {
  constrain_pins {^free_} left:*
  constrain_pins {^dec_} right:*
  constrain_pins {^(?!free_|dec_)} top:*
}

if {!$is_partition} {
  # Each copy, departure and free port sits on the die edge straight across
  # from its partition pin, with its port buffer in the band between.
  foreach pipe {0 1 2 3} {
    face_partition_pins [lindex $pipes $pipe] {^(copy|dep)_} "\\1${pipe}_"
  }
  face_partition_pins $count {^free_} "free_"

  # The other ports on the west edge beside the column's north part, north to
  # south: descriptors, clocks, resets and test, APB.
  set north_part [expr {[um [[$count getBBox] yMax]] + $channel}]
  set west_step [expr {($die_uy - $north_part) / 4}]
  constrain_pins {^desc_} left:[expr {$north_part + 2 * $west_step}]-[expr {$die_uy - 2}]
  constrain_pins {^(clk|pclk|rst_n|presetn|scan_|test_mode)} left:[expr {$north_part + $west_step}]-[expr {$north_part + 2 * $west_step}]
  constrain_pins {^apb_} left:$north_part-[expr {$north_part + $west_step}]
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

write_stage floorplan
