source [file dirname [info script]]/common.tcl
source $root/flow/timing.tcl

load_stage cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# GLOBAL ROUTE
# Without -allow_congestion the router stops on any overflow, so detailed
# routing never starts from a congested placement.
# From guides at 0.25 on every layer, which global route met without
# overflow, the top's detailed router left thousands of spacing, end-of-line
# and short markers on M2 to M4 after three passes. The top's guides
# therefore leave more of the lower layers free, and use M6 and M7 too.
if {!$is_partition} {
  set route_adjustments {M2 0.55 M3 0.5 M4 0.4 M5 0.3 M6 0.25 M7 0.25}
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build/reports
file mkdir $reports
utl::teeStringBegin
global_route -verbose -congestion_report_file $reports/grt_congestion.rpt
set route_log [utl::teeStringEnd]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
# Buffer removal on global routes stopped the count partition's run with
# GRT-0228 (an edge usage of 65535), so buffers are only added here.
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
append route_log [utl::teeStringEnd]
estimate_parasitics -global_routing
# The top repairs once more on the rerouted wires, in a file of its own.
if {!$is_partition} {
  source $root/flow/grt_top.tcl
}

# ANTENNAS
# The kit's technology LEF has no antenna rules and the kit no diode, so
# there is nothing for repair_antennas to do. The check still runs.
set antenna_nets [check_antennas -report_file $reports/grt_antennas.rpt]

# REPORTS
set overflow [lindex [regexp -all -line -inline {^Total\s.*\s(\d+)\s*$} $route_log] end]
set metrics [open $reports/grt_metrics.txt w]
report_clock_arrivals $metrics
puts $metrics "global_route_overflow $overflow"
puts $metrics "antenna_nets $antenna_nets"
foreach scene {slow fast} {
  puts $metrics [format "setup_wns_%s_ps %.1f" $scene [worst_slack -max -scene $scene]]
  puts $metrics [format "hold_wns_%s_ps %.1f" $scene [worst_slack -min -scene $scene]]
}
puts $metrics [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $metrics "cells [llength [[ord::get_db_block] getInsts]]"
close $metrics
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/grt_hold.rpt
if {$overflow ne "0"} {
  utl::error FLW 50 "global route overflow $overflow after repair"
}

write_stage grt
