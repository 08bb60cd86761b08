set root [file normalize [file dirname [info script]]/..]
set level halyard_mre
source $root/flow/settings.tcl

set corner $::env(CLASSES_CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
set views $::env(CLASSES_VIEWS)

# DESIGN
foreach path [kit_libs $corner] {
  read_liberty $path
}
foreach name $memories {
  read_liberty [macro_lib $name]
}
foreach name $partitions {
  read_liberty $views/$name/views/${name}_$view.lib
}
read_db $::env(CLASSES_INPUT)
set ::clock_tree_built 1
read_sdc $root/constraints/halyard_mre.func.sdc
if {$::env(CLASSES_SPEF) ne ""} {
  read_spef $::env(CLASSES_SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
}
read_sdc $root/constraints/halyard_mre.func.sdc

# CLASSES
# Nominal arrival of the rising edge, the mean of early and late.
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name eq "" || [regexp {^(u_apb|scan_lockup)} $name] || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    lappend pins {*}[get_pins -of_objects $cell -filter "is_register_clock"]
  }
  return $pins
}

set names [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set inputs [get_ports [lsearch -all -inline -not -regexp $names {^(clk|pclk|rst_n|presetn|scan_en|test_mode|scan_in.*|apb_.*)$}]]
set names [lmap port [all_outputs] {get_full_name $port}]
set outputs [get_ports [lsearch -all -inline -not -regexp $names {^(scan_out.*|apb_.*)$}]]
set classes [dict create]
dict set classes input [register_clock_pins [get_fanout -from $inputs -endpoints_only -only_cells -flat]]
set output_cells {}
foreach port $outputs {
  lappend output_cells {*}[get_fanin -to $port -startpoints_only -only_cells -flat]
}
dict set classes output [register_clock_pins $output_cells]
set pin_arrivals {}
foreach instance [get_cells -filter "ref_name =~ mre_*"] {
  set name [get_full_name $instance]
  set clock_pin [get_pins $name/clk]
  lappend pin_arrivals [arrival $clock_pin]
  set outs [get_pins -of_objects $instance -filter "direction == output"]
  set ins [lsearch -all -inline -not -regexp [lmap pin [get_pins -of_objects $instance -filter "direction == input"] {get_full_name $pin}] {/(clk|scan_en|test_mode|scan_in.*)$}]
  dict set classes facing_$name [register_clock_pins [concat [get_fanout -from $outs -endpoints_only -only_cells -flat] \
    [get_fanin -to [get_pins $ins] -startpoints_only -only_cells -flat]]]
  puts [format "CLOCK pin %-8s %6.1f ps" $name [arrival $clock_pin]]
}
set listed {}
foreach pins [dict values $classes] {
  foreach pin $pins {
    dict set listed [get_full_name $pin] 1
  }
}
set interior {}
foreach pin [register_clock_pins [get_cells -hierarchical *]] {
  if {![dict exists $listed [get_full_name $pin]]} {
    lappend interior $pin
  }
}
dict set classes interior $interior

# REPORT
set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
set all {}
dict for {class pins} $classes {
  lappend all {*}[lmap pin $pins {arrival $pin}]
}
set all_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "CLOCK %s registers %d, mean %.1f ps, partition pins' mean %.1f ps" $corner [llength $all] $all_mean $pin_mean]
dict for {class pins} $classes {
  if {[llength $pins] == 0} {
    puts "CLOCK $class none"
    continue
  }
  set times [lsort -real [lmap pin $pins {arrival $pin}]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "CLOCK %-16s %5d registers  mean %6.1f  min %6.1f  max %6.1f  against the mean %+6.1f  after the pins %6.1f" \
    $class [llength $times] $mean [lindex $times 0] [lindex $times end] [expr {$mean - $all_mean}] [expr {$mean - $pin_mean}]]
}

# REFERENCE REGISTERS
# The register that the port budgets count from, as the SDC picks it.
foreach clock {clk pclk} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    puts "CLOCK reference $clock none"
    continue
  }
  set pin [lindex $words [expr {$index + 1}]]
  puts [format "CLOCK reference %s %s at %.1f ps (early %.1f, late %.1f)" $clock [get_full_name $pin] [arrival $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
