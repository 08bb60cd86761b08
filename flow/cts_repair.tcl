# REPAIR AFTER THE TREE
# Sourced by cts.tcl for a partition. Run on its own with REPAIR_INPUT set, it
# reads the top's tree first.
if {[info exists ::env(REPAIR_INPUT)]} {
  source [file dirname [info script]]/common.tcl
  source $root/flow/timing.tcl
  load_database $::env(REPAIR_INPUT)
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  estimate_parasitics -placement
}

# REPAIR
# Setup is repaired at the slow corner and hold at both.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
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
