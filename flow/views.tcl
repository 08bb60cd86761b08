source [file dirname [info script]]/common.tcl

# One corner per session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
load_stage $stage

# PARASITICS
# The routed views take the finish stage's SPEF and the propagated tree. The
# SDC is read with WRITE_VIEWS set, so the clock port has no driving cell and
# no arc of the model counts one.
# The SPEF is read, not extracted here: extraction in the same session gave
# STA a fifth to a half of the capacitance that the written SPEF holds (the
# count's set_ready path 442 ps against 688 ps, as sign-off reads it), and
# the top, timed on such a view, missed by 79 ps in flat timing.
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  read_spef $build/final.spef
} else {
  read_constraints $::env(SDC_FUNC)
  estimate_parasitics -placement
}

# TIMING MODEL
# The clock tree's own latency stays in the arcs.
set views $build/views
file mkdir $views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog -remove_cells [concat $fill_cells $tap_master] $views/$level.v
  write_sdc $views/$level.sdc
}
