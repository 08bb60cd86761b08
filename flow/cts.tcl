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
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      lappend memory_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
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

# PORT BUDGETS AFTER THE TREE
# The SDC measures the registers' mean arrival once the tree is built and
# counts the port budgets from it.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# REPAIR
# Setup is repaired at the slow corner and hold at both.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $build/reports
file mkdir $reports
set metrics [open $reports/cts_metrics.txt w]
report_clock_arrivals $metrics
foreach scene {slow fast} {
  puts $metrics [format "setup_wns_%s_ps %.1f" $scene [worst_slack -max -scene $scene]]
  puts $metrics [format "hold_wns_%s_ps %.1f" $scene [worst_slack -min -scene $scene]]
}
puts $metrics [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $metrics "cells [llength [[ord::get_db_block] getInsts]]"
close $metrics
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/cts_hold.rpt
report_clock_skew -scenes slow > $reports/cts_skew.rpt

write_stage cts
