set root [file normalize [file dirname [info script]]/../..]
source $root/flow/platform.tcl

set corner $::env(FLAT_CORNER)
set sdc $::env(FLAT_SDC)
set spefs $::env(FLAT_SPEFS)

# LIBRARIES
foreach path [kit_libs $corner] {
  read_liberty $path
}
foreach name $kit_macros {
  read_liberty [macro_lib $name]
}

# NETLISTS
# The partitions' netlists define the modules that the top instantiates, so
# the top links through them instead of through their timing views.
foreach path $::env(FLAT_NETLISTS) {
  read_verilog $path
}
link_design halyard_mre
foreach cell [get_cells -filter "ref_name =~ mre_*"] {
  if {![get_property $cell is_hierarchical]} {
    puts "FLAT FAIL [get_full_name $cell] is still a black box"
    exit 1
  }
}

# CONSTRAINTS AND PARASITICS
# The SDC sets loads on the ports, so it is read ahead of the SPEF. With the
# built tree, its port budgets count from the registers' mean arrival, which
# is measured on the extracted parasitics: the SDC is then read again.
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}

# SHIFT CASE ANALYSIS
# OpenSTA passes no rising edge through an ICG whose test pin is held at 1, so
# with the case analysis on scan_en every register behind a clock gate would
# go untimed in shift (2,949 of the pipe's 2,950 scan inputs at placement).
# The constant goes on the scan flops' SE pins instead, which selects the same
# paths and leaves the gates' test pins free.
if {$::env(FLAT_MODE) eq "shift"} {
  rename set_case_analysis sta_set_case_analysis
  proc set_case_analysis {value objects} {
    if {$value eq "1" && [llength $objects] == 1 && [get_name $objects] eq "scan_en"} {
      set flops {}
      foreach pin [get_pins -hierarchical -filter "lib_pin_name == SE"] {
        if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
          lappend flops $pin
        }
      }
      if {[llength $flops] == 0} {
        puts "FLAT FAIL no scan flop found for the shift case analysis"
        exit 1
      }
      puts "shift case analysis on [llength $flops] scan flop SE pins"
      sta_set_case_analysis 1 $flops
    } else {
      sta_set_case_analysis $value $objects
    }
  }
}
read_sdc $sdc
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
foreach {instance path} $spefs {
  if {$instance eq "."} {
    read_spef $path
  } else {
    read_spef -path $instance $path
  }
}
if {$::env(FLAT_PROPAGATED)} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# LOCKUP LATCHES
# The functional SDC declares each lockup latch's input false, because the
# latch's output reaches only scan flops' SI pins, which scan_en low
# deselects. The fanout is checked here on the flat netlist.
if {$::env(FLAT_MODE) eq "func" && $::env(FLAT_PROPAGATED)} {
  set latches [get_cells -quiet scan_lockup_*]
  if {[llength $latches] == 0} {
    puts "FLAT FAIL no lockup latch in the top netlist"
    exit 1
  }
  foreach latch $latches {
    set output [get_pins -of_objects $latch -filter "direction == output"]
    set ends [get_fanout -from $output -endpoints_only -flat]
    if {[llength $ends] == 0} {
      puts "FLAT FAIL [get_full_name $latch] drives no endpoint"
      exit 1
    }
    foreach end $ends {
      set cell [get_property [get_cells -of_objects $end] ref_name]
      if {[get_property $end lib_pin_name] ne "SI" || ![string match SDF* $cell]} {
        puts "FLAT FAIL [get_full_name $latch] reaches [get_full_name $end] ($cell), not only scan inputs"
        exit 1
      }
    }
  }
  puts "lockup latches: [llength $latches], each reaching scan inputs only"
}

# SLACK
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# BOUNDARY PATHS
# The worst path across each partition copy's pins, for the budget tables.
foreach cell [get_cells -filter "ref_name =~ mre_*"] {
  set name [get_full_name $cell]
  foreach type {max min} {
    set paths [find_timing_paths -through [get_pins $name/*] -path_delay $type]
    if {[llength $paths] == 0} {
      puts "BOUNDARY $name $type none"
      continue
    }
    set path [lindex $paths 0]
    puts [format "BOUNDARY %s %s %.1f from %s to %s" $name $type [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# ELECTRICAL LIMITS
# A partition's view carries no slew or load limit at its pins, so the nets
# across a boundary meet the kit's limits only here, with both ends in place.
report_check_types -max_slew -max_capacitance -violators -digits 1
puts [format "FLAT electrical slew %d capacitance %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "FLAT setup %.1f hold %.1f" $setup $hold]
