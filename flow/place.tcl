source [file dirname [info script]]/common.tcl

load_stage gpl

# SCAN FLOPS
# The swap keeps each flop's name and place, and the wider scan flops are
# legalised below. It recreates the flops, so exceptions on their pins hold
# only if the SDC is read after it.
source $root/flow/scan_swap.tcl
source $root/flow/scan_stitch.tcl
global_connect
read_constraints $::env(SDC_FUNC)

# LEGALISATION AND REPAIR
# Repair runs at the slow corner with the SDC's derates, as sign-off times setup.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
utl::redirectFileBegin $reports/place_cells.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd

# Worst slack of each path class shows what limits the level.
proc class_slack {from to} {
  set slacks [lmap path [find_timing_paths -path_delay max -group_path_count 1 -from $from -to $to] {
    sta::time_sta_ui [$path slack]
  }]
  if {[llength $slacks] == 0} {
    return "none"
  }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}
set registers [all_registers -clock_pins]
set register_inputs [all_registers -data_pins]
set inputs [all_inputs -no_clocks]

# Scan ports serve the shift mode, so the functional figures leave them out.
proc ports_except_scan {ports} {
  set names [lsearch -all -inline -not -glob [lmap port $ports {get_full_name $port}] scan_*]
  expr {[llength $names] ? [get_ports $names] : {}}
}
set traffic_inputs [ports_except_scan $inputs]
set traffic_outputs [ports_except_scan [all_outputs]]
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set metrics [open $reports/place_metrics.txt w]
puts $metrics [format "setup_wns_ps %.1f" $wns]
puts $metrics [format "setup_tns_ps %.1f" $tns]
puts $metrics [format "hold_ideal_ps %.1f" $hold]
puts $metrics "setup_without_scan_ports_ps [class_slack [concat $registers $traffic_inputs] [concat $register_inputs $traffic_outputs]]"
puts $metrics "setup_reg_to_reg_ps [class_slack $registers $register_inputs]"
puts $metrics "setup_in_to_reg_ps [class_slack $inputs $register_inputs]"
puts $metrics "setup_reg_to_out_ps [class_slack $registers [all_outputs]]"
puts $metrics "setup_in_to_out_ps [class_slack $inputs [all_outputs]]"
puts $metrics [format "cells %d" $cells]
puts $metrics [format "cell_area_um2 %.1f" $cell_area]
puts $metrics [format "macro_area_um2 %.1f" $macro_area]
puts $metrics [format "core_area_um2 %.1f" $core_area]
puts $metrics [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set slvt [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
puts $metrics [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]

# IR DROP ESTIMATE
# A partition is fed over its M5 supply pins, the top from bumps on a 50 um
# pitch per net. Activities are the default ones and the tree is missing,
# so this is only a first look against the 1% and 2% budgets.
if {!$is_partition} {
  set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -source_type [expr {$is_partition ? "FULL" : "BUMPS"}]
  set ir_log [utl::teeStringEnd]
  set drop unknown
  regexp -line {Percentage drop\s*:\s*(\S+)} $ir_log -> drop
  puts $metrics "ir_drop_${net}_pct $drop"
}

utl::info FLW 30 [format "worst setup slack %.1f ps, total %.1f ps, at the slow corner" $wns $tns]

write_stage place

# CONGESTION
# A trial global route after the checkpoint gives the overflow that the
# placement leaves. Its wires are not kept.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
utl::teeStringBegin
global_route -verbose -allow_congestion -congestion_report_file $reports/place_congestion.rpt
set route_log [utl::teeStringEnd]
set overflow unknown
regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> overflow
puts $metrics "global_route_overflow $overflow"
close $metrics
