source [file dirname [info script]]/common.tcl
source $root/flow/timing.tcl

# LAST ECO ROUND: FLAVOUR SWAPS ONLY
# The nets rerouted by the ECO move the slack of their paths by a few ps, so
# what the ECO left is mended here by threshold flavour alone. The kit's three
# flavours of a cell differ only in their implant layers, so no wire changes,
# the ECO's extraction stays valid and the slack read here is the routed
# block's. A session of its own, because extraction in the ECO's session
# dropped the router's patches from its database.
load_database $build/eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]
set reports $build/reports
global_route -start_incremental
estimate_parasitics -placement
foreach scene {slow fast} {
  read_spef -corner $scene $build/eco.spef
}

set start_masters {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

proc slew_violators {scene report} {
  report_check_types -scenes $scene -max_slew -violators > $report
  set pins {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      lappend pins $pin
    } elseif {![regexp {^\s*$|^-+$|^Pin\s+Limit\s|^max slew$} $line]} {
      close $file
      utl::error FLW 77 "unexpected line in $report: $line"
    }
  }
  close $file
  return $pins
}

proc footprint {name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $name {}
}

set setup_before [worst_slack -max -scene slow]
set hold_before [worst_slack -min -scene fast]

# SETUP
# Sign-off read the count partition's worst path 0.5 ps below the slack that
# this step leaves, so the swaps aim a little above zero.
set swap_setup_margin_ps 2
# The flavour move can also size a cell up (AND5x1 to AND5x2 in the count
# partition), which overlapped its neighbour. Such a cell goes back to its own
# size in the fastest flavour and is kept from the next round.
for {set round 0} {$round < 3} {incr round} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -sequence vt_swap -setup_margin $swap_setup_margin_ps -repair_tns 100
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set old [dict get $masters $name]
    set new [[$inst getMaster] getName]
    if {[footprint $new] ne [footprint $old]} {
      set fastest [footprint $old]_ASAP7_75t_SL
      replace_cell $name $fastest
      $inst setDoNotTouch 1
      incr resized
      utl::warn FLW 88 "$name: sized from $old to $new by the flavour move, set to $fastest"
    }
  }
  if {$resized == 0} {
    break
  }
}

# SLEW
# Each driver of a pin over its slew limit takes its fastest flavour.
set swapped 0
foreach scene {slow fast} {
  foreach pin_name [slew_violators $scene $reports/eco_swap_slew_before_$scene.rpt] {
    set pin [get_pins $pin_name]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [$driver instance]
      set cell [get_name [$inst liberty_cell]]
      set fastest [footprint $cell]_ASAP7_75t_SL
      if {$cell ne $fastest} {
        replace_cell [get_full_name $inst] $fastest
        incr swapped
        utl::info FLW 78 "[get_full_name $inst]: $cell to $fastest for the slew at $pin_name"
      }
    }
  }
}

# CLOCK SLEW
# Sign-off holds every register clock pin to 60 ps at TT, a corner that this
# session does not time. At SS the same pin reads about 9% more (66.1 ps
# where sign-off read 60.5 ps at TT on trial B), so the driver of each
# register clock pin over 63 ps at SS takes its fastest flavour. The limit is
# set for this check alone.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set_max_transition 63 [current_design]
foreach pin_name [slew_violators slow $reports/eco_swap_clock_slew_slow.rpt] {
  if {![dict exists $register_clock_pins $pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set inst [$driver instance]
    set cell [get_name [$inst liberty_cell]]
    set fastest [footprint $cell]_ASAP7_75t_SL
    if {$cell ne $fastest} {
      replace_cell [get_full_name $inst] $fastest
      incr swapped
      utl::info FLW 78 "[get_full_name $inst]: $cell to $fastest for the clock slew at $pin_name"
    }
  }
}
set_max_transition 1000 [current_design]

# CHECK
set remaining 0
foreach scene {slow fast} {
  incr remaining [llength [slew_violators $scene $reports/eco_swap_slew_after_$scene.rpt]]
}
set setup_after [worst_slack -max -scene slow]
set hold_after [worst_slack -min -scene fast]
set metrics [open $reports/eco_swap_metrics.txt w]
puts $metrics [format "setup_wns_slow_ps_before %.1f" $setup_before]
puts $metrics [format "setup_wns_slow_ps_after %.1f" $setup_after]
puts $metrics [format "hold_wns_fast_ps_before %.1f" $hold_before]
puts $metrics [format "hold_wns_fast_ps_after %.1f" $hold_after]
puts $metrics [format "setup_tns_ps_after %.1f" [total_negative_slack -max]]
puts $metrics "slew_driver_swaps $swapped"
puts $metrics "slew_violations_after $remaining"
close $metrics
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_swap_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/eco_swap_hold.rpt
utl::info FLW 79 [format "setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d slew swaps, %d slew violations left" \
  $setup_before $setup_after $hold_before $hold_after $swapped $remaining]

# OUTPUT
# Wires of cells that this session's repair had swapped were missing from
# its database (22 nets of the count partition), so the swaps are applied by
# a second session to the ECO's database as it was, master by master. That
# session checks that every net keeps its wire.
set swaps $build/eco_swaps.txt
set file [open $swaps w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $start_masters [$inst getName]]} {
    puts $file [list [$inst getName] $master]
  }
}
close $file
exec openroad -no_splash -exit << [join [list \
  "source $root/flow/common.tcl" \
  "load_stage eco" \
  "source $root/flow/eco_apply.tcl" \
  "apply_swaps $swaps"] \n] >@ stdout 2>@ stderr

# A failed round leaves no eco.odb behind. At the top, a setup or hold miss
# is reported by a warning and the layout goes on to finish, so that
# sign-off reads it. A partition with a slack miss, and any level with a pin
# over its slew limit, stops here.
if {!$is_partition && ($setup_after < 0 || $hold_after < 0)} {
  utl::warn FLW 81 [format "top level: setup %.1f ps, hold %.1f ps after the ECO" $setup_after $hold_after]
}
if {$remaining > 0 || ($is_partition && ($setup_after < 0 || $hold_after < 0))} {
  file rename -force $build/eco.odb $build/eco_failed.odb
  utl::error FLW 67 "after the last ECO round: setup $setup_after, hold $hold_after, $remaining slew violations"
}
