# SECOND REPAIR ON GLOBAL ROUTES (top only, sourced by grt.tcl)
# Legalizing the first repair's buffers and routing them again moves the
# top's long wires between partitions. In the trial on the tree of run
# cts-s20 (grt-v3 in the run records) setup at SS fell from -40.7 ps after
# the first repair to -56.4 ps after the reroute: the count's set_ready output
# into the intake's credit counters through long-wire buffers, the intake's
# root gate enable and the bridge's read data. A second setup repair on the
# rerouted wires left only the count partition's free_ready inputs failing
# (-40.6 ps), which the ECO's trunk pad serves, and the next path at -0.2 ps.
# Hold is repaired again since the new cells change it too, and the new cells
# are legalized and routed as the first repair's are.
global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair2.rpt
append route_log [utl::teeStringEnd]
estimate_parasitics -global_routing
