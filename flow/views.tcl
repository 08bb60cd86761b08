source [file dirname [info script]]/common.tcl

# One corner per session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
load_stage $stage

# PARASITICS
# The routed views take the finish stage's SPEF and the propagated tree. The
# SDC is read with WRITE_VIEWS set, so the clock port has no driving cell and
# no arc of the model counts one.
# The SPEF is read, not extracted here: extraction in the same session gave
# STA a fifth to a half of the capacitance that the written SPEF holds (the
# count's set_ready path 442 ps against 688 ps, as sign-off reads it), and
# the top, timed on such a view, missed by 79 ps in flat timing.
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  read_spef $build/final.spef
} else {
  read_constraints $::env(SDC_FUNC)
  estimate_parasitics -placement
}

# TIMING MODEL
# The clock tree's own latency stays in the arcs.
set views $build/views
file mkdir $views
set_clock_latency -source 0 [all_clocks]
set lib $views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $lib

# ON-CHIP VARIATION IN THE CHECK ARCS
# write_timing_model times its arcs without the derates, and the parent
# derates a view's delay arcs but not its setup and hold values. The pipe's
# hold at dep_handle[6] thus read 14.6 ps better at FF in its view (after
# global route) than with the 5% derates on its own clock and data paths, as
# flat timing sees it. Each check value of the view takes the difference that
# the derates make to the worst path from its pin, by edge.
proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

set checks {}
set pin ""
set related ""
foreach line [read_lines $lib] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> name]} {
    set related $name
  } elseif {[regexp {timing_type : (setup|hold)_rising} $line]} {
    dict set checks $pin $related
  }
}

unset_output_delay [all_outputs]
dict for {pin clock} $checks {
  set_input_delay -clock [get_clocks $clock] 0 [get_ports $pin]
}

proc worst_slacks {pins} {
  set result {}
  foreach pin $pins {
    foreach edge {rise fall} {
      foreach {check type} {hold min setup max} {
        set paths [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $type]
        if {[llength $paths] > 0} {
          dict set result $pin $check $edge [get_property [lindex $paths 0] slack]
        }
      }
    }
  }
  return $result
}
set derated [worst_slacks [dict keys $checks]]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [worst_slacks [dict keys $checks]]

set edited {}
set pin ""
set check ""
set shifts {}
foreach line [read_lines $lib] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_rising} $line -> name]} {
    set check $name
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set check ""
  } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
    set constraint $edge
  } elseif {$check ne "" && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head value tail]} {
    if {![dict exists $derated $pin $check $constraint] || ![dict exists $nominal $pin $check $constraint]} {
      utl::error FLW 110 "no $check path from $pin on its $constraint edge for the view's derates"
    }
    set shift [expr {[dict get $nominal $pin $check $constraint] - [dict get $derated $pin $check $constraint]}]
    lappend shifts $shift
    set line "$head[join [lmap v [split $value ,] {format %.5f [expr {[string trim $v] + $shift}]}] {, }]$tail"
  }
  lappend edited $line
}
set file [open $lib w]
puts -nonewline $file [join $edited \n]
close $file
if {[llength $shifts] == 0} {
  utl::error FLW 111 "the view $lib holds no setup or hold value"
}
utl::info FLW 112 [format "%d check values of %s moved by the derates, %.1f to %.1f ps" \
  [llength $shifts] [file tail $lib] [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog -remove_cells [concat $fill_cells $tap_master] $views/$level.v
  write_sdc $views/$level.sdc
}
