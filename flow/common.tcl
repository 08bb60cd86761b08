# SESSION
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set root [file normalize [file dirname [info script]]/..]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $root/flow/settings.tcl

# Partition views for the top, written from the partitions' own runs.
set view_dirs {}
foreach name $partitions {
  set variable [string toupper $name]_VIEWS
  dict set view_dirs $name [expr {[info exists ::env($variable)] ? $::env($variable) : "$build/../$name/views"}]
}

# LIBERTY
foreach path [kit_libs [dict get {slow SS fast FF typical TT} $corner]] {
  read_liberty $path
}

# The memories ship one Liberty view, read at every corner. The SDC derates them.
foreach name $memories {
  read_liberty [macro_lib $name]
}
if {!$is_partition} {
  foreach name $partitions {
    read_liberty [dict get $view_dirs $name]/${name}_$corner.lib
  }
}

proc read_kit_lefs {} {
  global tech_lef cell_lefs macro_lefs is_partition partitions view_dirs
  read_lef $tech_lef
  foreach path [concat $cell_lefs $macro_lefs] {
    read_lef $path
  }
  if {!$is_partition} {
    foreach name $partitions {
      read_lef [dict get $view_dirs $name]/$name.lef
    }
  }
}

# Warnings while the SDC is read (an object that matches nothing, a bad
# option) are taken as errors, so a constraint can never silently vanish.
proc read_constraints {path} {
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $path failed: $message"
  }
  set warnings [regexp -all -line -inline {^\[WARNING [^\]]*\].*$} $log]
  if {[llength $warnings] > 0} {
    utl::error FLW 2 "[llength $warnings] warnings while reading $path:\n[join $warnings \n]"
  }
}

proc set_parasitics {} {
  global platform is_partition
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  # The platform gives M8 and M9 no resistance, which stops the drop
  # analysis of the top's grid. These are the extraction rules' values.
  if {!$is_partition} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
  }
}

proc load_stage {name} {
  global build
  load_database $build/$name.odb
}

# A database with the routing layers, wire parasitics and cells to avoid that
# every stage uses.
proc load_database {path} {
  global min_route_layer max_route_layer dont_use_cells
  read_db $path
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
  set_parasitics
  set_dont_use $dont_use_cells
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
  utl::info FLW 3 "wrote $build/$name.odb"
}

proc macros {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend result $inst
    }
  }
  return $result
}

proc macros_of {master_name} {
  set result {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend result $inst
    }
  }
  return [lsort -command compare_index $result]
}

# Instances named by a bank or pipe index sort by that index, not by text.
proc compare_index {a b} {
  set ia [instance_index $a]
  set ib [instance_index $b]
  expr {$ia < $ib ? -1 : ($ia > $ib ? 1 : [string compare [$a getName] [$b getName]])}
}

proc instance_index {inst} {
  set digits [regexp -all -inline {\d+} [$inst getName]]
  expr {[llength $digits] ? [scan [lindex $digits end] %d] : 0}
}
