set root [file normalize [file dirname [info script]]/../..]
set level $::env(LEVEL)
set input $::env(VT_INPUT)
if {![file exists $input]} {
  puts "VT FAIL missing $input"
  exit 1
}

# COUNT
# Taps, fill and decap have no logic and are left out, as are macros and
# partitions. A netlist is counted from its text, so that a top links
# without its partitions' abstracts.
set counts [dict create L 0 R 0 SL 0]
set skipped 0
proc physical {name} {
  regexp {^(TAPCELL|FILLER|DECAP)} $name
}
if {[file extension $input] eq ".odb"} {
  read_db $input
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    puts "VT FAIL $input holds no block $level"
    exit 1
  }
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [physical [$master getName]]} {
      incr skipped
    } else {
      lappend masters [$master getName]
    }
  }
} else {
  set handle [open $input]
  set text [read $handle]
  close $handle
  if {![regexp -line "^module $level\\M" $text]} {
    puts "VT FAIL $input holds no module $level"
    exit 1
  }
  set masters {}
  foreach {match name} [regexp -all -line -inline {^\s*(\w+)\s+\S+\s*\($} $text] {
    if {$name in {module input output wire inout}} {
      continue
    }
    if {[physical $name] || ![string match *_ASAP7_75t_* $name]} {
      incr skipped
    } else {
      lappend masters $name
    }
  }
}
foreach name $masters {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
    puts "VT FAIL unknown flavor of $name"
    exit 1
  }
  dict incr counts $tag
}
puts "VT $level lvt [dict get $counts L] rvt [dict get $counts R] slvt [dict get $counts SL] other $skipped"
