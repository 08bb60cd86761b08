source [file dirname [info script]]/common.tcl

load_stage grt

# DETAILED ROUTE
set reports $build/reports
file mkdir $reports
set route_args {}
if {$route_end_iteration ne ""} {
  lappend route_args -droute_end_iter $route_end_iteration
}
# The top also writes its markers after every pass from the second on
# (drt_drc.rpt-N.rpt for pass N + 1), so that where they lie can be read
# while it routes.
if {!$is_partition} {
  lappend route_args -drc_report_iter_step 1
}
detailed_route -output_drc $reports/drt_drc.rpt -verbose 1 {*}$route_args
set antenna_nets [check_antennas -report_file $reports/drt_antennas.rpt]

# REPORTS
# The router's own count of the markers left after its last iteration.
set violations 0
if {[file exists $reports/drt_drc.rpt]} {
  set report [open $reports/drt_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
set metrics [open $reports/drt_metrics.txt w]
puts $metrics "router_violations $violations"
puts $metrics "antenna_nets $antenna_nets"
close $metrics

write_stage route
