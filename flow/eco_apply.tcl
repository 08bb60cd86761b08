# FLAVOUR SWAPS ON THE ROUTED DATABASE
proc nets_without_wire {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

proc apply_swaps {path} {
  global build
  set block [ord::get_db_block]
  set before [nets_without_wire]
  set file [open $path]
  set applied 0
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 89 "cannot swap $name to $master_name"
    }
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr applied
    }
  }
  close $file
  set after [nets_without_wire]
  if {$after != $before} {
    utl::error FLW 90 "$applied flavour swaps left [expr {$after - $before}] nets without a wire"
  }
  write_db $build/eco.odb
  utl::info FLW 3 "wrote $build/eco.odb with $applied flavour swaps"
}
