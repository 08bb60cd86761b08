set root [file normalize [file dirname [info script]]/../..]
set target 350.0                     ;# ps, from a partition's clk pin, both partition types
set tolerance 25.0                   ;# ps either way
# The top's registers facing a partition, after that copy's clk pin, in ps
set top_windows {mre_pipe {331 400} mre_count {317 347}}
set input $::env(INSERTION_INPUT)
set level $::env(LEVEL)
source $root/flow/settings.tcl

if {![file exists $input]} {
  puts "INSERTION FAIL missing $input"
  exit 1
}
foreach path [kit_libs SS] {
  read_liberty $path
}
foreach name $memories {
  read_liberty [macro_lib $name]
}
if {!$is_partition} {
  foreach name $partitions {
    set view $::env(INSERTION_VIEWS)/$name/views/${name}_slow.lib
    if {![file exists $view]} {
      puts "INSERTION FAIL missing $view"
      exit 1
    }
    read_liberty $view
  }
}
read_db $input
if {$::env(INSERTION_EDIT) ne ""} {
  source $::env(INSERTION_EDIT)
}
read_sdc $root/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
if {$::env(INSERTION_SPEF) ne ""} {
  read_spef $::env(INSERTION_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# TREE
# With no tree, register clock pins hang on the port or a clock gate.
set sinks [all_registers -clock_pins -edge_triggered]
set buffered 0
foreach pin $sinks {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver ne "" && [regexp {^(BUF|INV|CKINV|HB|CLKBUF)} [get_property [get_cells -of_objects $driver] ref_name]]} {
    incr buffered
  }
}
if {[llength $sinks] == 0 || $buffered < 0.5 * [llength $sinks]} {
  puts "INSERTION FAIL not built: $buffered of [llength $sinks] register clock pins are driven by a clock buffer"
  exit 1
}

proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Flip-flops only. The scan lockup latches ahead of each partition's scan_in
# pin are clocked from the trunk at that pin, as planned, and are no
# register of the tree.
set flop_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set flop_clock_pins [get_full_name $pin] 1
}

proc clock_pins_of {pins} {
  set result {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $cell] {
      set name [get_full_name $clock_pin]
      if {[get_property $clock_pin is_register_clock] && [dict exists $::flop_clock_pins $name]} {
        lappend result $name
      }
    }
  }
  lsort -unique $result
}

# PORT REGISTERS
# Scan, mode and clock ports are left out: scan_en reaches every scan flop.
set failed 0
if {$is_partition} {
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|scan_en|test_mode|scan_in.*)$}]
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_out}]
  set ends [get_fanout -from [get_ports $inputs] -endpoints_only -flat]
  set starts [get_fanin -to [get_ports $outputs] -startpoints_only -flat]
  set registers [clock_pins_of [concat $ends $starts]]
  if {[llength $registers] == 0} {
    puts "INSERTION FAIL no port registers found"
    exit 1
  }
  # The port's driving cell is outside the partition, so the tree counts from
  # the earliest arrival on the clk port's own net.
  set port_arrival {}
  foreach pin [get_pins -of_objects [get_nets clk]] {
    if {[get_property $pin direction] eq "input"} {
      lappend port_arrival [latency $pin]
    }
  }
  set port_arrival [tcl::mathfunc::min {*}$port_arrival]
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [latency [get_pins $pin]] - $port_arrival}]
  }
  set mean [expr {$sum / [llength $registers]}]
  set verdict [expr {abs($mean - $target) <= $tolerance ? "PASS" : "FAIL"}]
  puts [format "INSERTION %s mean %.1f ps from the clk port at %d port registers (target %.0f +- %.0f)" $verdict $mean [llength $registers] $target $tolerance]
  if {$verdict eq "FAIL"} {
    incr failed
  }
} else {
  # At the top, each register facing a partition counts from that copy's clk pin.
  foreach partition [get_cells -filter "ref_name =~ mre_*"] {
    set name [get_full_name $partition]
    set clock_pin [get_pins $name/clk]
    set outs [get_pins -of_objects $partition -filter "direction == output"]
    set ins [lsearch -all -inline -not -regexp [lmap pin [get_pins -of_objects $partition -filter "direction == input"] {get_full_name $pin}] {/(clk|scan_en|test_mode|scan_in.*)$}]
    set registers [clock_pins_of [concat [get_fanout -from $outs -endpoints_only -flat] [get_fanin -to [get_pins $ins] -startpoints_only -flat]]]
    set registers [lsearch -all -inline -not -glob $registers $name/*]
    if {[llength $registers] == 0} {
      puts "INSERTION FAIL no top register faces $name"
      incr failed
      continue
    }
    set sum 0.0
    foreach pin $registers {
      set sum [expr {$sum + [latency [get_pins $pin]] - [latency $clock_pin]}]
    }
    set mean [expr {$sum / [llength $registers]}]
    lassign [dict get $top_windows [get_property $partition ref_name]] low high
    set verdict [expr {$mean >= $low && $mean <= $high ? "PASS" : "FAIL"}]
    puts [format "INSERTION %s %s: mean %.1f ps after its clk pin at %d top registers (window %.0f to %.0f)" \
      $verdict $name $mean [llength $registers] $low $high]
    if {$verdict eq "FAIL"} {
      incr failed
    }
  }
}
puts "INSERTION $failed failed"
exit [expr {$failed > 0}]
