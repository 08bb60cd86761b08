# PARTITION CLOCK PINS
# The tree builder reads a partition's clock tree path arcs as nanoseconds and
# pads the registers with chains of 550 delay buffers, so the partitions' clk
# pins are taken off before the tree is built and fed by a trunk of their own.
proc partition_clocks_off {} {
  global partitions
  set pins {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] in $partitions} {
      set pin [$inst findITerm clk]
      $pin disconnect
      lappend pins $pin
    }
  }
  return $pins
}

# LOCKUP LATCH CLOCKS
# Each lockup latch ahead of a partition's scan_in pin is clocked from the
# trunk at that partition's clk pin. On the register tree, the latches beside
# the count partition sat on a leaf of their own 130 ps after the registers'
# mean, which cost the latch-to-partition path its setup.
proc lockup_clocks_off {} {
  set order [concat [macros_of mre_pipe] [macros_of mre_count]]
  set ::lockup_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^scan_lockup_\d+_(\d+)$} [$inst getName] -> position]} {
      continue
    }
    set pin [$inst findITerm CLK]
    $pin disconnect
    dict lappend ::lockup_clocks [[lindex $order [expr {$position - 1}]] getName] $pin
  }
}

# PARTITION TRUNK
# One buffer at the clk port starts a chain to each partition's clk pin, along
# the port's row and then straight to the pin, a buffer every 50 um or less.
# Chains that arrive early get buffers at their head until every pin is within
# half a buffer of the latest.
proc trunk_buffer {name input x y} {
  global block root_master
  set buffer [odb::dbInst_create $block $root_master clkbuf_trunk_$name]
  set net [odb::dbNet_create $block clknet_trunk_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus "PLACED"
  return $net
}

proc partition_trunk {pins} {
  global block stage_delay_ps
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk]
  set box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {[$box xMax] + 2 * $dbu}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set root [trunk_buffer root [$port getNet] $port_x $port_y]

  set spacing [expr {50.0 * $dbu}]
  set heads {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set run [expr {abs($pin_x - $port_x)}]
    set rise [expr {abs($pin_y - $port_y)}]
    set count [expr {max(1, int(ceil(($run + $rise) / $spacing)))}]
    set name [[$pin getInst] getName]
    set net $root
    for {set index 1} {$index <= $count} {incr index} {
      set along [expr {($run + $rise) * $index / $count}]
      if {$along <= $run} {
        set x [expr {$port_x + ($pin_x > $port_x ? 1 : -1) * $along}]
        set y $port_y
      } else {
        set x $pin_x
        set y [expr {$port_y + ($pin_y > $port_y ? 1 : -1) * ($along - $run)}]
      }
      set net [trunk_buffer ${name}_$index $net $x $y]
      if {$index == 1} {
        dict set heads $name [list [$block findInst clkbuf_trunk_${name}_1] $x $y]
      }
    }
    $pin connect $net
    if {[dict exists $::lockup_clocks $name]} {
      foreach latch_pin [dict get $::lockup_clocks $name] {
        $latch_pin connect $net
      }
    }
  }
  global_connect
  detailed_placement
  read_constraints $::env(SDC_FUNC)
  estimate_parasitics -placement

  set arrivals {}
  foreach pin $pins {
    dict set arrivals [[$pin getInst] getName] \
      [clock_arrival_ps [get_pins [[$pin getInst] getName]/clk] slow]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  dict for {name arrival} $arrivals {
    set extra [expr {int(round(($latest - $arrival) / $stage_delay_ps))}]
    lassign [dict get $heads $name] head x y
    set net $root
    for {set index 0} {$index < $extra} {incr index} {
      set net [trunk_buffer ${name}_pad_$index $net $x $y]
    }
    set head_input [$head findITerm A]
    $head_input disconnect
    $head_input connect $net
    utl::info FLW 49 [format "%s clk pin at %.1f ps, %d buffers added at its head" $name $arrival $extra]
  }
}

# TOP REGISTERS BEHIND THE PARTITIONS
# A partition's port registers sit its insertion delay behind its clk pin, so
# the top's registers are delayed to the pins' mean arrival plus the same 350
# ps. The delay goes on every branch of the tree that reaches no partition,
# right below the last buffer that feeds both.
proc partition_pins_below {inst} {
  global partitions
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set found 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] getName] in $partitions} {
      incr found
    } else {
      incr found [partition_pins_below $load]
    }
  }
  return $found
}

proc delay_register_branches {net stages} {
  global partitions block pad_master
  set added 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] getName] in $partitions || [string match scan_lockup_* [$load getName]]} {
      continue
    }
    if {[partition_pins_below $load] > 0} {
      incr added [delay_register_branches [[$load findITerm Y] getNet] $stages]
      continue
    }
    set tail_net $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name [$load getName]_$stage
      set delay_buffer [odb::dbInst_create $block $pad_master clkbuf_top_delay_$name]
      set delay_net [odb::dbNet_create $block clknet_top_delay_$name]
      $delay_net setSigType CLOCK
      [$delay_buffer findITerm A] connect $tail_net
      [$delay_buffer findITerm Y] connect $delay_net
      $delay_buffer setLocation {*}[$load getLocation]
      $delay_buffer setPlacementStatus "PLACED"
      set tail_net $delay_net
      incr added
    }
    $iterm disconnect
    $iterm connect $tail_net
  }
  return $added
}

# The target is on the placement estimate, against the mean of the top's
# registers ahead of the leaf balance, with the input registers left out
# since they run early. The estimate does not route true: on the clean build,
# eight pad buffers put the top's registers 290 ps after the pins once routed
# and 358 ps on the estimate. With the partitions of commit cb3b4dc the trunks
# to their pins read 59 ps later on global routes than on the estimate, and
# nine pads (335 ps) left the facing registers 295 ps after the pins there,
# 42 ps short of the same nine on the earlier partitions. The 380 ps here
# gives eleven, for about 315 ps routed, where the paths across the boundary
# want the top's registers (clocking section of the specification).
set top_target_ps 380.0

proc delay_top_registers {pins} {
  global block estimate_offset_ps pad_delay_ps top_target_ps
  lead_input_registers
  set pin_arrivals [clock_insertion slow [lmap pin $pins {get_pins [[$pin getInst] getName]/clk}]]
  set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
  set arrivals [register_arrivals]
  set times [lmap name [dict keys $arrivals] {expr {[is_input_register $name] ? [continue] : [dict get $arrivals $name]}}]
  set root [tcl::mathfunc::max {*}[lmap iterm [[[$block findBTerm clk] getNet] getITerms] {
    clock_arrival_ps [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow
  }]]
  set insertion [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $root + $estimate_offset_ps}]
  set target [expr {$pin_mean + $top_target_ps}]
  set stages [expr {max(0, int(round(($target - $insertion) / $pad_delay_ps)))}]
  set added [delay_register_branches [[$block findBTerm clk] getNet] $stages]
  utl::info FLW 47 [format "partition clk pins at %.1f to %.1f ps, top registers at %.1f ps against %.1f, %d buffers added" \
    [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $insertion $target $added]
}

# INPUT REGISTERS
# An input port's budget counts from a register at the mean arrival, and
# sign-off's 5% OCV takes the early edge there and the late edge at the
# capturing register, with no common path to credit. At FF that is about
# 40 ps of a 400 ps tree, which eight BUFx2 hold buffers made up on the clean
# build and which then cost the same path 230 ps at SS. The registers that
# capture the traffic inputs are clocked ahead of the mean instead: each delay
# chain that feeds mostly such registers is cut back to 75 ps (about 50 ps at
# FF) before the mean, and the leaf balance holds them there. Their own
# paths into the queues keep a full cycle for the hold delay that this moves
# onto them.
set input_lead_ps 75.0

proc input_register_names {} {
  set names [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set inputs [get_ports [lsearch -all -inline -not -regexp $names {^(clk|pclk|rst_n|presetn|scan_en|test_mode|scan_in.*|apb_.*)$}]]
  set registers {}
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
    set name [get_full_name $cell]
    if {$name ne "" && [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      dict set registers [string map {\\ ""} $name] 1
    }
  }
  return $registers
}

# Database names escape a bus index, the timer's do not.
proc is_input_register {name} {
  dict exists $::input_registers [string map {\\ ""} $name]
}

proc lead_input_registers {} {
  global input_lead_ps
  set ::input_registers [input_register_names]
  set arrivals [register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set target [expr {$mean - $input_lead_ps}]
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match delaybuf* [[$driver getInst] getName]]} {
      continue
    }
    set chain [delay_chain $inst]
    set sinks [clock_sink_names [[[lindex $chain end] findITerm Y] getNet]]
    set inputs [lmap name $sinks {expr {[is_input_register $name] ? $name : [continue]}}]
    if {[llength $inputs] == 0 || 2 * [llength $inputs] < [llength $sinks]} {
      continue
    }
    set times [lmap name $inputs {expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : [continue]}}]
    if {[llength $times] == 0} {
      continue
    }
    set excess [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
    set buffer_delay [expr {([slow_arrival_ps [[lindex $chain end] getName]/Y] - [slow_arrival_ps [$inst getName]/A]) / [llength $chain]}]
    set cut [expr {max(0, min([llength $chain] - 1, int(round($excess / $buffer_delay))))}]
    utl::info FLW 53 [format "%s: %d delay buffers feed %d of %d input registers %.1f ps from the mean, %d removed" \
      [$inst getName] [llength $chain] [llength $inputs] [llength $sinks] [expr {$excess - $input_lead_ps}] $cut]
    for {set index 0} {$index < $cut} {incr index} {
      remove_clock_buffer [lindex $chain end-$index]
    }
    incr removed $cut
  }
  read_constraints $::env(SDC_FUNC)
  estimate_parasitics -placement
  utl::info FLW 54 "[dict size $::input_registers] input registers, $removed delay buffers removed ahead of them"
}

proc input_leaf {values names} {
  set inputs 0
  foreach name $names {
    if {[is_input_register $name]} {
      incr inputs
    }
  }
  expr {2 * $inputs >= [llength $names] && $inputs > 0}
}

# LEAF BALANCE
# The tree builder balances gated branches against free ones coarsely: on the
# first routed top the registers' clock arrived from 640 to 720 ps, which took
# 4,800 hold buffers and cost setup across the spread. Each leaf whose
# registers arrive early against the mean of all registers gets buffers
# between its driver and its registers, so that behind a clock gate they stop
# with the gate. Ahead of the gate, 221 such buffers ran at idle on the second
# layout and took a third of the top's idle power.
proc register_leaves {} {
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match scan_lockup_* [$inst getName]]} {
      continue
    }
    dict lappend leaves [[$clock_pin getNet] getName] [expr {[dict get $corners slow] * 1e12}]
  }
  return $leaves
}

proc leaf_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc spread_text {leaves} {
  set times [concat {*}[dict values $leaves]]
  set late [lrange [lsort -real -decreasing -index 1 [lmap {name values} $leaves {list $name [leaf_mean $values]}]] 0 2]
  format "mean %.1f, %.1f to %.1f ps (latest leaves %s)" [leaf_mean $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [join [lmap item $late {format "%s %.1f" {*}$item}] ", "]
}

# Padding runs on the small pad buffer, which toggles a third of the clock
# buffer's internal power. A chain that ends on registers ends with a clock
# buffer.
proc clock_chain {input stages location {drives_registers 0}} {
  global block root_master pad_master
  set tail $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    set index [incr ::balance_buffers]
    set master [expr {$drives_registers && $stage == $stages - 1 ? $root_master : $pad_master}]
    set buffer [odb::dbInst_create $block $master clkbuf_balance_$index]
    set net [odb::dbNet_create $block clknet_balance_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tail
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set tail $net
  }
  return $tail
}

proc balance_top_leaves {} {
  global block pad_delay_ps memories
  set leaves [register_leaves]
  set target [leaf_mean [concat {*}[dict values $leaves]]]
  set before [spread_text $leaves]
  if {![info exists ::balance_buffers]} {
    set ::balance_buffers 0
  }
  set first_buffer $::balance_buffers
  set delayed 0
  dict for {name values} $leaves {
    set net [$block findNet $name]
    if {[$net getFirstOutput] eq "NULL"} {
      continue
    }
    set leaf_target $target
    set names [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    if {[input_leaf $values $names]} {
      set leaf_target [expr {$target - $::input_lead_ps}]
    }
    set stages [expr {int(round(($leaf_target - [leaf_mean $values]) / $pad_delay_ps))}]
    if {$stages < 1} {
      continue
    }
    # A memory's clock pin on the leaf moves with the registers.
    set registers {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([regexp {^(SDF|DFF|DLL)} $master] || $master in $memories)} {
        lappend registers $iterm
      }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $registers]
    if {$count == 0} {
      continue
    }
    set tail [clock_chain $net $stages [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] 1]
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $tail
    }
    incr delayed
  }
  global_connect
  detailed_placement
  read_constraints $::env(SDC_FUNC)
  estimate_parasitics -placement
  utl::info FLW 51 [format "registers' clock %s before; %d leaves delayed by %d buffers; %s after" \
    $before $delayed [expr {$::balance_buffers - $first_buffer}] [spread_text [register_leaves]]]
  set arrivals [register_arrivals]
  set all [dict values $arrivals]
  set inputs [lmap name [dict keys $arrivals] {expr {[is_input_register $name] ? [dict get $arrivals $name] : [continue]}}]
  if {[llength $inputs] > 0} {
    utl::info FLW 55 [format "%d input registers at %.1f ps (%.1f to %.1f), all registers at %.1f ps" [llength $inputs] \
      [leaf_mean $inputs] [tcl::mathfunc::min {*}$inputs] [tcl::mathfunc::max {*}$inputs] [leaf_mean $all]]
  }

  # The chains follow the finished tree.
  restring_top_chains
}

# LATE LEAVES
# A few registers far from the rest, such as the free event registers beside
# the count partition's free pins, end on a leaf that the tree drags across
# the die (780 ps against a mean of 706). Such a leaf's registers take a chain
# of their own from the nearest buffer of the partition trunk, a buffer every
# 40 um, padded at its end to the registers' mean.
# A leaf behind a clock gate keeps its place in the tree.
proc behind_clock_gate {net} {
  for {set step 0} {$step < 100} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 1
}

proc rehang_late_leaves {} {
  global block root_master stage_delay_ps pad_delay_ps
  if {![info exists ::balance_buffers]} {
    set ::balance_buffers 0
  }
  set dbu [$block getDbUnitsPerMicron]
  set leaves [register_leaves]
  set target [leaf_mean [concat {*}[dict values $leaves]]]
  set sources {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_trunk_* [$inst getName]]} {
      lappend sources $inst
    }
  }
  set moved {}
  dict for {name values} $leaves {
    if {[leaf_mean $values] < $target + $stage_delay_ps || [behind_clock_gate [$block findNet $name]]} {
      continue
    }
    set net [$block findNet $name]
    set registers [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]
    if {[llength $registers] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $registers]}]
    set centre_y [expr {$sum_y / [llength $registers]}]
    set best ""
    foreach source $sources {
      lassign [$source getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $source
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign [$best getLocation] start_x start_y
    set run [expr {abs($centre_x - $start_x)}]
    set hops [expr {max(1, int(ceil($best_distance / (40.0 * $dbu))))}]
    set tail [[$best findITerm Y] getNet]
    for {set hop 1} {$hop <= $hops} {incr hop} {
      set along [expr {$best_distance * $hop / $hops}]
      if {$along <= $run} {
        set location [list [expr {$start_x + ($centre_x > $start_x ? 1 : -1) * $along}] $start_y]
      } else {
        set location [list $centre_x [expr {$start_y + ($centre_y > $start_y ? 1 : -1) * ($along - $run)}]]
      }
      set tail [clock_chain $tail 1 [lmap value $location {expr {int($value)}}]]
    }
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $tail
    }
    dict set moved $name [list $tail $registers [list $centre_x $centre_y] [$best getName] $hops]
  }
  if {[dict size $moved] == 0} {
    return
  }
  global_connect
  detailed_placement
  read_constraints $::env(SDC_FUNC)
  estimate_parasitics -placement

  # Pad each chain at its end to the mean, two pads short: on global routes
  # a chain of ten pads and its last wire came out 53 ps after the mean
  # (u_apb_core.free_event[2], commit cb3b4dc), late against the free counter
  # that it feeds.
  dict for {name entry} $moved {
    lassign $entry tail registers centre source hops
    set arrival [leaf_mean [lmap iterm $registers {
      clock_arrival_ps [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow
    }]]
    set stages [expr {max(0, int(round(($target - $arrival) / $pad_delay_ps)) - 2)}]
    set padded [clock_chain $tail $stages $centre 1]
    if {$padded ne $tail} {
      foreach iterm $registers {
        $iterm disconnect
        $iterm connect $padded
      }
    }
    utl::info FLW 52 [format "%d registers of %s from %s through %d buffers, %.1f ps before padding, %d buffers added" \
      [llength $registers] $name $source $hops $arrival $stages]
  }
  global_connect
  detailed_placement
  read_constraints $::env(SDC_FUNC)
  estimate_parasitics -placement
}

# SCAN ORDER BY TREE
# Two scan flops on different leaves see the skew and the 5% derate of their
# clock paths below the last common buffer, so chains strung by location need
# a hold buffer on most links. Once the tree stands, the top's own flops are
# strung again in the tree's depth-first order, each net's loads taken nearest
# first, and cut into pieces of the lengths that they had.
proc scan_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Instance behind an input pin, through buffers, with the buffers passed.
proc scan_trace_back {iterm} {
  set buffers {}
  set net [$iterm getNet]
  for {set step 0} {$step < 20} {incr step} {
    set driver [scan_tree_driver $net]
    if {$driver eq ""} {
      return [list "" $buffers]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list $inst $buffers]
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $buffers]
}

proc scan_tree_child {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
    return [[$inst findITerm Y] getNet]
  }
  if {[string match ICG* $master] && $pin eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return ""
}

# Member flops below a net: count and the sums of their coordinates.
proc scan_tree_weigh {net members} {
  upvar 1 weights weights
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $members [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr count
      incr sum_x $x
      incr sum_y $y
    } elseif {[set child [scan_tree_child $iterm]] ne "" && $child ne "NULL"} {
      lassign [scan_tree_weigh $child $members] c x y
      incr count $c
      incr sum_x $x
      incr sum_y $y
    }
  }
  dict set weights [$net getName] [list $count $sum_x $sum_y]
  list $count $sum_x $sum_y
}

proc scan_tree_order {net members point_name} {
  upvar 1 weights weights
  upvar 1 $point_name point
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $members [$inst getName]]} {
      lappend items [list flop $inst {*}[$inst getLocation]]
    } elseif {[set child [scan_tree_child $iterm]] ne "" && $child ne "NULL"} {
      lassign [dict get $weights [$child getName]] count sum_x sum_y
      if {$count > 0} {
        lappend items [list net $child [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - [lindex $point 0]) + abs([lindex $item 3] - [lindex $point 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object x y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set point [list $x $y]
    } else {
      lappend order {*}[scan_tree_order $object $members point]
    }
  }
  return $order
}

proc restring_top_chains {} {
  global block build level
  set report $build/reports/scan_chains.rpt
  set file [open $report]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file

  # Chains with a piece of the top's own flops
  set chains {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "segment" && [lindex $words 2] eq $level && [lindex $words 3] > 0} {
      dict set chains [lindex $words 1] [lindex $words 3]
    }
  }

  # Successor of each scan flop, through buffers
  set next {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SI]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    lassign [scan_trace_back $pin] source buffers
    if {$source ne ""} {
      if {[dict exists $next [$source getName]] && [string match SDF* [[$source getMaster] getName]]} {
        utl::error FLW 144 "[$source getName] feeds two scan inputs"
      }
      dict set next [$source getName] [list $inst $buffers]
    }
  }

  # Walk each piece from its scan_in port and find where it leaves
  set old {}
  set stale_buffers {}
  dict for {chain length} $chains {
    set entry [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flop ""
    for {set step 0} {$step < 20 && $flop eq ""} {incr step} {
      set forward ""
      foreach iterm [$entry getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set flop $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          set forward [[$inst findITerm Y] getNet]
        }
      }
      if {$flop eq ""} {
        set entry $forward
      }
    }
    set flops [list $flop]
    while {[dict exists $next [$flop getName]]} {
      lassign [dict get $next [$flop getName]] flop buffers
      lappend stale_buffers {*}$buffers
      lappend flops $flop
    }
    if {[llength $flops] != $length} {
      utl::error FLW 140 "chain $chain: [llength $flops] flops from scan_in, the chain report gives $length"
    }
    set exit_inst [$block findInst scan_lockup_${chain}_1]
    if {$exit_inst ne "NULL"} {
      set exit [$exit_inst findITerm D]
    } else {
      set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
      set exit [[[scan_tree_driver $port_net] getInst] findITerm A]
    }
    lassign [scan_trace_back $exit] source buffers
    if {$source ne $flop} {
      utl::error FLW 141 "chain $chain: the piece's last flop does not reach the chain's continuation"
    }
    lappend stale_buffers {*}$buffers
    dict set old $chain [list $flops $entry $exit]
  }

  # New order per clock port
  set order {}
  foreach {port chains} [list clk [lsearch -all -inline -not [dict keys $old] 8] pclk [lsearch -all -inline [dict keys $old] 8]] {
    if {[llength $chains] == 0} {
      continue
    }
    set members {}
    foreach chain $chains {
      foreach flop [lindex [dict get $old $chain] 0] {
        dict set members [$flop getName] 1
      }
    }
    set weights {}
    set root [[$block findBTerm $port] getNet]
    scan_tree_weigh $root $members
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set point [list [$box xMin] [$box yMin]]
    set flops [scan_tree_order $root $members point]
    if {[llength $flops] != [dict size $members]} {
      utl::error FLW 142 "$port tree reaches [llength $flops] of [dict size $members] scan flops"
    }
    set first 0
    foreach chain $chains {
      set length [llength [lindex [dict get $old $chain] 0]]
      set piece [lrange $flops $first [expr {$first + $length - 1}]]
      incr first $length
      set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
      lassign [[lindex $piece 0] getLocation] x0 y0
      lassign [[lindex $piece end] getLocation] x1 y1
      if {abs($x1 - [$box xMin]) + abs($y1 - [$box yMin]) < abs($x0 - [$box xMin]) + abs($y0 - [$box yMin])} {
        set piece [lreverse $piece]
      }
      dict set order $chain $piece
    }
  }

  # Relink
  # A link that leaves its subtree can be long, and its wire would load a
  # functional net, so a link over 15 um starts with a buffer of its own.
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $::buffer_cell]
  set links 0
  set buffered 0
  set name_index 0
  dict for {chain piece} $order {
    lassign [dict get $old $chain] flops entry exit
    set source $entry
    set previous ""
    foreach flop [concat $piece [list ""]] {
      set pin [expr {$flop eq "" ? $exit : [$flop findITerm SI]}]
      set net $source
      if {$previous ne ""} {
        lassign [$previous getLocation] x0 y0
        lassign [[$pin getInst] getLocation] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) > 15 * $dbu} {
          while {[$block findInst scan_link_buffer_$name_index] ne "NULL" || [$block findNet scan_link_$name_index] ne "NULL"} {
            incr name_index
          }
          set buffer [odb::dbInst_create $block $buffer_master scan_link_buffer_$name_index]
          set net [odb::dbNet_create $block scan_link_$name_index]
          [$buffer findITerm A] connect $source
          [$buffer findITerm Y] connect $net
          $buffer setLocation $x0 $y0
          $buffer setPlacementStatus PLACED
          incr buffered
        }
      }
      $pin disconnect
      $pin connect $net
      if {$flop ne ""} {
        set source [[$flop findITerm QN] getNet]
        set previous $flop
        incr links
      }
    }
  }
  set removed 0
  foreach buffer [lsort -unique $stale_buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [lsearch -all -inline -not [lmap iterm [$output getITerms] {$iterm isInputSignal}] 0]] == 0
        && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }

  # Report
  set file [open $report w]
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "segment" && [lindex $words 2] eq $level && [dict exists $order [lindex $words 1]]} {
      set piece [dict get $order [lindex $words 1]]
      set line [format "%-8s %-6d %-16s %-7d %s %s" segment [lindex $words 1] $level [llength $piece] \
        [[lindex $piece 0] getName] [[lindex $piece end] getName]]
    } elseif {[lindex $words 0] eq "chain" && [string is integer -strict [lindex $words 1]] && [dict exists $order [lindex $words 1]]} {
      set piece [dict get $order [lindex $words 1]]
      lset words 6 [[lindex $piece 0] getName]
      if {[lindex $words 1] == 8} {
        lset words 7 [[lindex $piece end] getName]
      }
      set line [format "%-8s %-6d %-7d %-8d %-12s %-13s %s %s" {*}$words]
    }
    puts $file $line
  }
  close $file
  global_connect
  detailed_placement
  utl::info FLW 143 "$links scan flops strung again in tree order, $buffered links buffered, $removed buffers of the old links removed"
}
