# Centre of an instance, a port or an instance pin, in DBU.
proc scan_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Flops in serpentine order over horizontal stripes. The stripe height
# sqrt(3 A / N) balances the step along a stripe against the step across it.
proc scan_serpentine {flops} {
  if {[llength $flops] == 0} {
    return {}
  }
  set points {}
  foreach flop $flops {
    lappend points [list $flop {*}[scan_centre $flop]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - $x_min))}]
  set area [expr {$width * max(1.0, double([tcl::mathfunc::max {*}$ys] - $y_min))}]
  set height [expr {max(1.0, sqrt(3.0 * $area / [llength $flops]))}]
  set keyed {}
  foreach point $points {
    lassign $point flop x y
    set stripe [expr {int(($y - $y_min) / $height)}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $flop]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  lmap entry $keyed {lindex $entry 2}
}

# Shares flops among chains that already hold `lengths` flops elsewhere, so
# that the totals differ by one at most where the shares allow it.
proc scan_shares {count lengths} {
  set shares [lmap length $lengths {expr {0}}]
  for {set flop 0} {$flop < $count} {incr flop} {
    set shortest 0
    for {set chain 1} {$chain < [llength $lengths]} {incr chain} {
      if {[lindex $lengths $chain] + [lindex $shares $chain] < [lindex $lengths $shortest] + [lindex $shares $shortest]} {
        set shortest $chain
      }
    }
    lset shares $shortest [expr {[lindex $shares $shortest] + 1}]
  }
  return $shares
}

# Cuts an ordered list into consecutive pieces of the given sizes.
proc scan_cut {flops sizes} {
  set pieces {}
  set first 0
  foreach size $sizes {
    lappend pieces [lrange $flops $first [expr {$first + $size - 1}]]
    incr first $size
  }
  return $pieces
}

# A piece is turned round when its far end lies nearer the chain's entry.
proc scan_orient {flops entry} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set near_first [scan_distance [scan_centre [lindex $flops 0]] $entry]
  if {[scan_distance [scan_centre [lindex $flops end]] $entry] < $near_first} {
    return [lreverse $flops]
  }
  return $flops
}

proc scan_is_buffer {iterm} {
  string match BUF* [[[$iterm getInst] getMaster] getName]
}

proc scan_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Net on a flop's QN, made when the flop had no load.
proc scan_output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

# Strings flops from a source net. Returns the net of the last QN.
proc scan_link {source flops} {
  set net $source
  foreach flop $flops {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [scan_output_net $flop]
  }
  return $net
}

# Net of a port, traced back from a net through buffers. Empty if another
# cell drives it.
proc scan_source_port {net} {
  for {set step 0} {$step < 20} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "" || ![scan_is_buffer $driver]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# FEEDTHROUGH
# The RTL joins scan_in to scan_out, so synthesis and placement leave a string
# of buffers between the two ports. The input's port buffer and the output's
# driver stay and the buffers between them go. Returns the driver's free input
# pin and the net that starts the chain.
proc scan_open_feedthrough {in_name out_name} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm $in_name] getNet]
  set out_bterm [$block findBTerm $out_name]
  set out_net [$out_bterm getNet]

  set buffers {}
  set net $in_net
  while {$net ne $out_net} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1 || ![scan_is_buffer [lindex $loads 0]] || [llength $buffers] > 20} {
      utl::error FLW 41 "$in_name does not reach $out_name through buffers alone"
    }
    set buffer [[lindex $loads 0] getInst]
    lappend buffers $buffer
    set net [[$buffer findITerm Y] getNet]
  }

  # One buffer or none between the ports: the output gets a driver of its own.
  if {[llength $buffers] < 2} {
    $out_bterm disconnect
    set source $out_net
    set out_net [odb::dbNet_create $block "${out_name}_port"]
    $out_bterm connect $out_net
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::buffer_cell] "${out_name}_driver"]
    $driver setLocation {*}[scan_centre $out_bterm]
    $driver setPlacementStatus PLACED
    [$driver findITerm Y] connect $out_net
  } else {
    set driver [lindex $buffers end]
    set source [[[lindex $buffers 0] findITerm Y] getNet]
    foreach buffer [lrange $buffers 1 end-1] {
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  set pin [$driver findITerm A]
  $pin disconnect
  return [list $pin $source]
}

# LOCKUP LATCH
# Inserted ahead of a partition's scan_in pin, on the ungated clock root, and
# placed just outside the partition's edge at that pin for the legaliser.
proc scan_lockup {name target clock_net} {
  set block [ord::get_db_block]
  set source [$target getNet]
  $target disconnect
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_lockup_cell] $name]
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm D] connect $source
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $output
  $target connect $output

  set box [[$target getInst] getBBox]
  lassign [scan_centre $target] x y
  set gap [expr {[$block getDbUnitsPerMicron] * 2}]
  set sides [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap - [[$latch getMaster] getWidth]}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap - [[$latch getMaster] getHeight]}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
  set nearest [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
  set core [$block getCoreArea]
  lassign $nearest lx ly
  set lx [expr {min(max($lx, [$core xMin]), [$core xMax] - [[$latch getMaster] getWidth])}]
  set ly [expr {min(max($ly, [$core yMin]), [$core yMax] - [[$latch getMaster] getHeight])}]
  $latch setLocation $lx $ly
  $latch setPlacementStatus PLACED
  return $latch
}

# Port reached from a net through buffers. Empty if the net ends elsewhere.
proc scan_sink_port {net} {
  for {set step 0} {$step < 20} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [$bterm getName]
      }
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1 || ![scan_is_buffer [lindex $loads 0]]} {
      return ""
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return ""
}

# CHAIN REPORT
# One chain line each (length in flops, lockup latches, ports, first and last
# flop), then the segments that make it up, in shift order.
proc scan_write_report {path level chains} {
  set file [open $path w]
  puts $file "level $level"
  puts $file [format "%-8s %-6s %-7s %-8s %-12s %-13s %s %s" "" chain length lockups scan_in scan_out first last]
  foreach entry $chains {
    lassign $entry chain in_name out_name segments lockups
    set length 0
    foreach segment $segments {
      incr length [lindex $segment 1]
    }
    set first [lindex [lsearch -inline -not -index 1 $segments 0] 2]
    set last [lindex [lsearch -inline -not -index 1 [lreverse $segments] 0] 3]
    puts $file [format "%-8s %-6d %-7d %-8d %-12s %-13s %s %s" chain $chain $length $lockups $in_name $out_name $first $last]
  }
  puts $file [format "%-8s %-6s %-16s %-7s %s %s" "" chain owner length first last]
  foreach entry $chains {
    lassign $entry chain in_name out_name segments
    foreach segment $segments {
      lassign $segment owner length first last
      puts $file [format "%-8s %-6d %-16s %-7d %s %s" segment $chain $owner $length $first $last]
    }
  }
  close $file
}

# Chain lengths and end flops of a partition, by chain.
proc scan_read_report {path} {
  if {![file exists $path]} {
    utl::error FLW 49 "no chain report $path"
  }
  set file [open $path]
  set chains [dict create]
  foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "chain" && [string is integer -strict [lindex $words 1]]} {
      dict set chains [lindex $words 1] [list [lindex $words 2] [lindex $words 6] [lindex $words 7]]
    }
  }
  close $file
  if {[dict size $chains] == 0} {
    utl::error FLW 50 "no chains in $path"
  }
  return $chains
}

# Segment of the level's own flops: owner, length, first and last name.
proc scan_own_segment {level flops} {
  list $level [llength $flops] [expr {[llength $flops] ? [[lindex $flops 0] getName] : "-"}] \
    [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]
}

set scan_lockup_cell DLLx1_ASAP7_75t_R

apply {{} {
  global scan_chains is_partition level build view_dirs partitions
  set block [ord::get_db_block]
  set flops_by_root $::scan_flops

  # FLOPS KEPT OFF THE CHAINS
  # A synchronizer's first stage takes SI from a tie cell of its own, so that
  # it feeds only the second stage. Its own QN on SI would add a load, and the
  # D net on SI a crossing that the constraints do not bound. The reset
  # synchronizer's stages have no scan twin and never reach this list.
  set kept_off {}
  dict for {root flops} $flops_by_root {
    set chained {}
    foreach flop $flops {
      if {[string match {*_sync.first_stage*} [$flop getName]]} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::tie_lo_cell] "scan_tie_[llength $kept_off]"]
        set tie_net [odb::dbNet_create $block "scan_tie_[llength $kept_off]_lo"]
        [$tie findITerm L] connect $tie_net
        $tie setLocation {*}[$flop getLocation]
        $tie setPlacementStatus PLACED
        set pin [$flop findITerm SI]
        $pin disconnect
        $pin connect $tie_net
        lappend kept_off $flop
      } else {
        lappend chained $flop
      }
    }
    dict set flops_by_root $root $chained
  }
  foreach root [dict keys $flops_by_root] {
    if {$root ni {clk pclk} && [llength [dict get $flops_by_root $root]] > 0} {
      utl::error FLW 40 "[llength [dict get $flops_by_root $root]] scan flops hang from no clock port ($root)"
    }
  }
  set clk_flops [expr {[dict exists $flops_by_root clk] ? [dict get $flops_by_root clk] : {}}]
  set pclk_flops [expr {[dict exists $flops_by_root pclk] ? [dict get $flops_by_root pclk] : {}}]

  set chains {}
  set chained 0

  # PARTITION CHAINS
  if {$is_partition} {
    if {[llength $pclk_flops] > 0} {
      utl::error FLW 42 "a partition has pclk scan flops"
    }
    set pieces [scan_cut [scan_serpentine $clk_flops] [scan_shares [llength $clk_flops] [lrepeat $scan_chains 0]]]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set in_name "scan_in\[$chain\]"
      set out_name "scan_out\[$chain\]"
      set flops [scan_orient [lindex $pieces $chain] [scan_centre [$block findBTerm $in_name]]]
      lassign [scan_open_feedthrough $in_name $out_name] driver source
      $driver connect [scan_link $source $flops]
      incr chained [llength $flops]
      lappend chains [list $chain $in_name $out_name [list [scan_own_segment $level $flops]] 0]
    }
  }

  # TOP CHAINS
  # Chains 0 to 7 start with a piece of the top's clk flops and pass the pipes
  # in order and then the count partition. Chain 8 holds the pclk flops.
  if {!$is_partition} {
    set clock_net [[$block findBTerm clk] getNet]
    set order [concat [macros_of mre_pipe] [macros_of mre_count]]
    if {[llength $order] != 5} {
      utl::error FLW 43 "expected four pipes and one count partition, found [llength $order]"
    }
    set partition_chains [dict create]
    foreach name $partitions {
      dict set partition_chains $name [scan_read_report [file dirname [dict get $view_dirs $name]]/reports/scan_chains.rpt]
    }

    # The top's own pieces make up for the partitions' uneven chains.
    set partition_lengths {}
    for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
      set length 0
      foreach inst $order {
        incr length [lindex [dict get $partition_chains [[$inst getMaster] getName] $chain] 0]
      }
      lappend partition_lengths $length
    }
    set pieces [scan_cut [scan_serpentine $clk_flops] [scan_shares [llength $clk_flops] $partition_lengths]]
    for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
      set in_name "scan_in\[$chain\]"
      set out_name "scan_out\[$chain\]"
      set first_pin [[lindex $order 0] findITerm $in_name]
      set entry [$first_pin getNet]
      if {[scan_source_port $entry] ne $in_name} {
        utl::error FLW 44 "[[lindex $order 0] getName]/$in_name is not driven from port $in_name"
      }
      set flops [scan_orient [lindex $pieces $chain] [scan_centre [$block findBTerm $in_name]]]
      incr chained [llength $flops]
      set segments [list [scan_own_segment $level $flops]]
      set lockups 0

      # The lockup latch is open while clk is low. A bit launched at a rising
      # edge waits there until the falling edge, so the next flop, clocked
      # later by up to half a period, still takes the old bit. Ahead of the
      # first pipe it covers the top's own flops.
      if {[llength $flops] > 0} {
        $first_pin disconnect
        $first_pin connect [scan_link $entry $flops]
        scan_lockup "scan_lockup_${chain}_[incr lockups]" $first_pin $clock_net
      }
      foreach upstream [lrange $order 0 end-1] downstream [lrange $order 1 end] {
        set pin [$downstream findITerm $in_name]
        set source [[$upstream findITerm $out_name] getNet]
        # Repair may have buffered the link between two partitions.
        set net [$pin getNet]
        while {$net ne $source} {
          set driver [scan_driver $net]
          if {$driver eq "" || ![scan_is_buffer $driver]} {
            utl::error FLW 45 "[$downstream getName]/$in_name does not follow [$upstream getName]/$out_name"
          }
          set net [[[$driver getInst] findITerm A] getNet]
        }
        scan_lockup "scan_lockup_${chain}_[incr lockups]" $pin $clock_net
      }
      if {[scan_sink_port [[[lindex $order end] findITerm $out_name] getNet]] ne $out_name} {
        utl::error FLW 46 "[[lindex $order end] getName]/$out_name does not reach port $out_name"
      }

      foreach inst $order {
        lassign [dict get $partition_chains [[$inst getMaster] getName] $chain] length first last
        lappend segments [list [$inst getName] $length [$inst getName]/$first [$inst getName]/$last]
      }
      lappend chains [list $chain $in_name $out_name $segments $lockups]
    }

    set chain [expr {$scan_chains - 1}]
    set in_name "scan_in\[$chain\]"
    set out_name "scan_out\[$chain\]"
    set flops [scan_orient [scan_serpentine $pclk_flops] [scan_centre [$block findBTerm $in_name]]]
    lassign [scan_open_feedthrough $in_name $out_name] driver source
    $driver connect [scan_link $source $flops]
    incr chained [llength $flops]
    lappend chains [list $chain $in_name $out_name [list [scan_own_segment $level $flops]] 0]
  }

  # CHECK AND REPORT
  set expected [expr {[llength $clk_flops] + [llength $pclk_flops]}]
  if {$chained != $expected} {
    utl::error FLW 47 "$chained of $expected scan flops are on chains"
  }
  file mkdir $build/reports
  scan_write_report $build/reports/scan_chains.rpt $level $chains
  utl::info FLW 48 "$chained scan flops on [llength $chains] chains, [llength $kept_off] synchronizer stages kept off"
}}
