source [file dirname [info script]]/common.tcl
source $root/flow/timing.tcl

load_stage place
read_constraints $::env(SDC_FUNC)

# SCAN ENABLE
# Functional mode holds scan_en and test_mode by case analysis, so no repair
# has buffered their fanout (3,000 scan and gate pins). Shift mode switches
# them, so they are freed here and repaired like any other net.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
read_constraints $::env(SDC_FUNC)

# MEMORY CLOCK PINS
# The tree builder would give the memories a macro tree of their own, balanced
# apart from the registers. Their clock pins are taken off here and hung on the
# register tree below.
set memory_clocks {}
foreach inst [macros] {
  if {[[$inst getMaster] getName] ni $memories} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      lappend memory_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# PARTITION CLOCK PINS
if {!$is_partition} {
  source $root/flow/cts_top.tcl
  set partition_clocks [partition_clocks_off]
  lockup_clocks_off
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -obstruction_aware

# Nets of the tree below a net, through the tree's own buffers.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
      lappend nets {*}[tree_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

# Each memory clock pin joins the leaf net of its own gated tree that has a
# register nearest to it, so that it sees the registers' latency.
foreach {iterm net} $memory_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [tree_nets $net] {
    foreach load [$leaf getITerms] {
      if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        lassign [$load getAvgXY] found load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  $iterm connect $best
  utl::info FLW 42 [format "%s/%s on %s, %.1f um from its nearest register" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# MEMORY CLOCK BUFFERS
# A memory's clock pins load 25 fF each. Hung straight on a register leaf,
# with the detour around the macro, they gave that leaf 80 ps of slew at the
# typical corner, so every memory's pins on one leaf get a buffer of their own
# beside them. The buffers are made in the database, because insert_buffer
# right after the tree stopped OpenROAD. The pipe keeps rows for them in its
# channel.
set block [ord::get_db_block]
set memory_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set memory_buffers {}
foreach inst [macros] {
  set by_net {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      dict lappend by_net [[$iterm getNet] getName] $iterm
    }
  }
  dict for {net_name iterms} $by_net {
    set index [llength $memory_buffers]
    set buffer [odb::dbInst_create $block $memory_buffer_master memory_clkbuf_$index]
    set net [odb::dbNet_create $block memory_clknet_$index]
    $net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $net
    }
    # The buffer takes the place of the leaf's own buffer, one level up, so
    # that the memory is not clocked a buffer later than its registers.
    set leaf [$block findNet $net_name]
    set leaf_driver [$leaf getFirstOutput]
    if {$leaf_driver ne "NULL" && [string match clkbuf* [[$leaf_driver getInst] getName]]} {
      set leaf [[[$leaf_driver getInst] findITerm A] getNet]
    }
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    set count [llength $iterms]
    $buffer setLocation [expr {$sum_x / $count - [$memory_buffer_master getWidth] / 2}] \
      [expr {$sum_y / $count - [$memory_buffer_master getHeight] / 2}]
    $buffer setPlacementStatus "PLACED"
    lappend memory_buffers $buffer
  }
}
# LEAF DRIVERS
# The builder can leave a leaf's buffer on the far side of a memory bank from
# its registers. In the count one such leaf ran 126 um round two banks for a
# span of 41 um and gave its 11 port registers 171 ps of slew. A leaf buffer
# more than 10 um outside its registers' box moves to their centre, so that
# the detour falls on the strong net above it. The tree builder had left that
# buffer 20 um out, and legalizing took it to 22 um.
set dbu [$block getDbUnitsPerMicron]
set leaf_limit [expr {10 * $dbu}]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set xs {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set outside_x [expr {max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs])}]
  set outside_y [expr {max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])}]
  if {$outside_x + $outside_y <= $leaf_limit} {
    continue
  }
  set master [$inst getMaster]
  set centre_x [expr {round(([tcl::mathop::+ {*}$xs] / [llength $xs]) - [$master getWidth] / 2)}]
  set centre_y [expr {round(([tcl::mathop::+ {*}$ys] / [llength $ys]) - [$master getHeight] / 2)}]
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus "PLACED"
  utl::info FLW 102 [format "%s moved from %.1f %.1f to %.1f %.1f um, beside its %d registers" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$centre_x / double($dbu)}] \
    [expr {$centre_y / double($dbu)}] [llength $xs]]
}

global_connect
detailed_placement
foreach buffer $memory_buffers {
  lassign [$buffer getLocation] x y
  set loads [[[$buffer findITerm Y] getNet] getITermCount]
  utl::info FLW 43 [format "%s at %.2f %.2f um, %d clock pins" [$buffer getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$loads - 1}]]
}

# PORT BUDGETS AFTER THE TREE
# The SDC measures the registers' mean arrival once the tree is built and
# counts the port budgets from it.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# DELAY BUFFER TRIM
# The latency balancer pads the clock gates that hang on the root with chains
# of delay buffers. In the pipe it overshot by 40 to 50 ps, which left port
# registers late against the mean of all registers. Each chain
# is cut back until its registers' mean arrival at the slow corner is within
# half a buffer of the mean of all registers. Chains that end early are kept.
proc clock_sink_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend names [$inst getName]
    } elseif {[regexp {^(BUF|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend names {*}[clock_sink_names [$output getNet]]
        }
      }
    }
  }
  return $names
}

proc register_arrivals {} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [expr {[dict get $corners slow] * 1e12}]
  }
  return $arrivals
}

proc delay_chain {head} {
  set chain [list $head]
  while 1 {
    set net [[[lindex $chain end] findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || ![string match delaybuf* [[lindex $loads 0] getName]]} {
      return $chain
    }
    lappend chain [lindex $loads 0]
  }
}

proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set target_insertion_ps 350.0
set estimate_offset_ps 14.0
set stage_delay_ps 22.0               ;# one BUFx12 in series, slow corner
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set pad_delay_ps 24.6                 ;# one BUFx4 in series, slow corner
proc port_insertion_mean {} {
  set registers [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]]
  set ports [lmap pin [port_register_clock_pins] {expr {$pin in $registers ? $pin : [continue]}}]
  set values [clock_insertion slow $ports]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# ROOT GATE AT THE PORT
# A tree that comes out long loses the buffers that the builder put between
# the clk port and the root gate, which sits beside the port. In the count
# partition they took 74 ps, behind a driving cell that leaves them a slow
# input slew.
set block [ord::get_db_block]
set insertion [expr {[port_insertion_mean] + $estimate_offset_ps}]
if {$is_partition && $insertion > $target_insertion_ps + $stage_delay_ps} {
  set gate_clock [[$block findInst u_root_gate.u_icg] findITerm CLK]
  set removed 0
  while 1 {
    set driver [[$gate_clock getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]
        || [[$gate_clock getNet] getITermCount] != 2} {
      break
    }
    remove_clock_buffer [$driver getInst]
    incr removed
  }
  read_constraints $::env(SDC_FUNC)
  estimate_parasitics -placement
  set long_insertion $insertion
  set insertion [expr {[port_insertion_mean] + $estimate_offset_ps}]
  utl::info FLW 48 [format "port registers' insertion %.1f ps, %.1f ps with %d buffers ahead of the root gate removed" \
    $long_insertion $insertion $removed]
}

set arrivals [register_arrivals]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set heads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match delaybuf* [$inst getName]]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf* [[$driver getInst] getName]]} {
      lappend heads $inst
    }
  }
}
proc slow_arrival_ps {name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  expr {[dict get $times clk slow] * 1e12}
}
foreach head $heads {
  set chain [delay_chain $head]
  set sinks [clock_sink_names [[[lindex $chain end] findITerm Y] getNet]]
  set times [lmap name $sinks {expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : [continue]}}]
  if {[llength $times] == 0} {
    continue
  }
  set excess [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
  set buffer_delay [expr {([slow_arrival_ps [[lindex $chain end] getName]/Y] - [slow_arrival_ps [$head getName]/A]) / [llength $chain]}]
  set cut [expr {min([llength $chain], int(round($excess / $buffer_delay)))}]
  utl::info FLW 44 [format "%s: %d delay buffers of %.1f ps, %d registers %.1f ps from the mean, %d removed" \
    [$head getName] [llength $chain] $buffer_delay [llength $times] $excess [expr {max(0, $cut)}]]
  for {set index 0} {$index < $cut} {incr index} {
    remove_clock_buffer [lindex $chain end-$index]
  }
}
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# ROOT DELAY
# The port registers' insertion delay at the slow corner is specified at
# 350 ps, within 25 ps. Where the tree is short, buffers go in series after
# each first cell on the clk port's net, which moves every register alike and
# leaves the skew as it was. The placement estimate here reads about 14 ps
# short of the global routes, so that much is added to it. The delay cannot
# be set on the global routes: buffers made there in the database stop the
# repair that follows (EST-0104).
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster $clock_root_buffer]
if {$is_partition} {
  set insertion [expr {[port_insertion_mean] + $estimate_offset_ps}]

  set stages [expr {max(0, int(round(($target_insertion_ps - $insertion) / $stage_delay_ps)))}]
  utl::info FLW 45 [format "port registers' insertion %.1f ps at the slow corner on global routes, %d buffers added" $insertion $stages]
  foreach tail [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {$iterm getInst}] {
    # A root gate on the port's own net takes its delay ahead of its clock pin.
    if {[$tail findITerm Y] eq "NULL"} {
      set gate_clock [$tail findITerm CLK]
      if {$gate_clock eq "NULL"} {
        utl::warn FLW 46 "[$tail getName] on the clk port's net is neither buffer nor gate and gets no root delay"
        continue
      }
      set port_net [$gate_clock getNet]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set delay_buffer [odb::dbInst_create $block $root_master clkbuf_root_delay_gate_$stage]
        set delay_net [odb::dbNet_create $block clknet_root_delay_gate_$stage]
        $delay_net setSigType CLOCK
        $gate_clock disconnect
        $gate_clock connect $delay_net
        [$delay_buffer findITerm A] connect $port_net
        [$delay_buffer findITerm Y] connect $delay_net
        $delay_buffer setLocation {*}[$tail getLocation]
        $delay_buffer setPlacementStatus "PLACED"
        set port_net $delay_net
      }
      continue
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name [string map {clkbuf_ "" delaybuf_ ""} [$tail getName]]
      set tree_net [[$tail findITerm Y] getNet]
      set delay_buffer [odb::dbInst_create $block $root_master clkbuf_root_delay_${name}_$stage]
      set delay_net [odb::dbNet_create $block clknet_root_delay_${name}_$stage]
      $delay_net setSigType CLOCK
      foreach iterm [$tree_net getITerms] {
        if {[$iterm getInst] ne $tail} {
          $iterm disconnect
          $iterm connect $delay_net
        }
      }
      [$delay_buffer findITerm A] connect $tree_net
      [$delay_buffer findITerm Y] connect $delay_net
      $delay_buffer setLocation {*}[$tail getLocation]
      $delay_buffer setPlacementStatus "PLACED"
      set tail $delay_buffer
    }
  }
}

# TOP REGISTERS BEHIND THE PARTITIONS
if {!$is_partition} {
  partition_trunk $partition_clocks
  delay_top_registers $partition_clocks
}
global_connect
detailed_placement
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
if {!$is_partition} {
  rehang_late_leaves
  balance_top_leaves
}

# REPAIR AND REPORTS
# A partition is repaired in this session. The top's tree is written as it
# stands and repaired in a session of its own (cts_repair.tcl), so that a
# repair can be judged and run again without building the tree again.
if {$is_partition} {
  source $root/flow/cts_repair.tcl
} else {
  write_db $build/cts_tree.odb
  utl::info FLW 3 "wrote $build/cts_tree.odb"
}
