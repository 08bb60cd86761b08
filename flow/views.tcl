source [file dirname [info script]]/common.tcl

# One corner per session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
load_stage place
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# The SDC gives the clock port no driving cell, so no arc of the model counts
# one. The clock tree's own latency stays in the arcs.
set views $build/views
file mkdir $views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
