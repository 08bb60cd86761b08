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

# SLACK
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "FLAT setup %.1f hold %.1f" $setup $hold]
