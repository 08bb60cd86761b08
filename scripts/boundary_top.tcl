source [file dirname [info script]]/../flow/common.tcl
source $root/flow/timing.tcl

# The top as its own run times it: the partitions as their views, on the
# finish stage's SPEF, functional mode.
load_stage final
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
foreach scene {slow fast} {
  read_spef -corner $scene $build/final.spef
}

# BOUNDARY PATHS
# Paths into a view end at its pins, and paths out of it start there.
foreach inst [macros] {
  set master [[$inst getMaster] getName]
  if {$master ni $partitions} {
    continue
  }
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach {type scene} {max slow min fast} {
    foreach {side pins} [list to $inputs from $outputs] {
      set paths [find_timing_paths -$side $pins -path_delay $type -scenes $scene]
      if {[llength $paths] == 0} {
        puts "BOUNDARY $name $type $side none"
        continue
      }
      set path [lindex $paths 0]
      puts [format "BOUNDARY %s %s %s %.1f from %s to %s" $name $type $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
