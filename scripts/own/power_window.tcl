set root [file normalize [file dirname [info script]]/../..]
source $root/flow/platform.tcl

set level $::env(LEVEL)

# LIBRARIES
# The typical corner, as for sign-off power. Macros and partition views are
# read only so that the netlist links, and their power is left out below.
foreach path [kit_libs TT] {
  read_liberty $path
}
foreach name $kit_macros {
  read_liberty [macro_lib $name]
}
foreach path $::env(EXTRA_LIBS) {
  read_liberty $path
}

read_verilog $::env(NETLIST)
link_design $level
read_sdc $root/constraints/$level.func.sdc
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# ACTIVITY
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation

# POWER
report_power -digits 6
