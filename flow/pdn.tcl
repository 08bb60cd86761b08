source [file dirname [info script]]/common.tcl
source $root/flow/grid.tcl

load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL RAILS AND M5 STRAPS
# The M5 straps run over the memories, whose supply pins are M4 bars.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# TOP GRID
if {!$is_partition} {
  source $root/flow/pdn_top.tcl
  top_grid
}

# MEMORIES
# The halo keeps the core grid's rail vias off a memory's pins. At the full
# row cut-out it also took the vias of the first row's rail, which lies on the
# cut-out's edge: that rail then had no via from x = 246 um eastward, and its cells
# read 23.9 mV of drop on the second layout. Half a row less keeps them.
set memory_halo [expr {$macro_halo - $row_height / 2}]
define_pdn_grid -name memories -macro -cells $memories -voltage_domains CORE \
  -halo [list $memory_halo $memory_halo $memory_halo $memory_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
utl::info FLW 92 "[split_landings [ord::get_db_block]] vias and M6 landings of the M5 to M8 stacks edited"
utl::info FLW 94 "[cut_channel_straps [ord::get_db_block]] supply strap ends cut back beside the partitions"

# BUMPS
if {!$is_partition} {
  write_bumps
}

write_stage pdn
