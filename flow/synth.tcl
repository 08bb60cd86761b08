yosys -import

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
source $flow_dir/platform.tcl

set level $::env(LEVEL)
set out_dir [file normalize $::env(OUT_DIR)]
file mkdir $out_dir

set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# LIBRARIES
set libs [kit_libs SS]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

# Every macro is read, because the RTL reader checks the wrappers of other levels too.
foreach macro $kit_macros {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_lib $macro]
}

# RTL
# Partitions below this level are hardened on their own and stay black boxes.
set rtl_files [lsort [glob $root_dir/rtl/*.sv]]
set slang_args [list --top $level -j $threads --ignore-assertions --keep-hierarchy]
foreach partition $level_partitions($level) {
  lappend slang_args --blackboxed-module $partition
}
plugin -i slang
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $level

# The reader copies every parameter of a partition, local ones too, onto its
# instances. A hardened partition takes none.
foreach partition $level_partitions($level) {
  set cells [tee -q -s result.string dump t:$partition]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$partition
  }
}

# COARSE AND FINE
# Registers are named in their own module before flattening, so that a name in
# the constraints follows the RTL hierarchy and not whichever port a flop drives.
synth -top $level -run :fine
synth -top $level -run fine:check -noabc -extra-map $platform_dir/../common/lcu_kogge_stone.v
splitnets
yosys rename -wire t:\$_*DFF*
flatten
opt -purge
techmap
opt -fast -purge
chformal -remove

# CLOCK GATES
# Synchronous resets become part of the enable first, so that registers reset
# ahead of their enable are gated too. SE is tied low here and joined to scan_en
# by the scan script.
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFFE_PP_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01

# A gate costs about two enable muxes and adds a clock branch, so groups under
# four flops keep their muxes. At the top the bar is eight: the island's
# four-flop groups take their enables from the arrival logic, and with each
# gate clocked about 80 ps ahead of its flops those paths missed setup by up
# to 146 ps after routing.
set gate_min_flops [expr {$level eq "halyard_mre" ? 8 : 4}]
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $gate_min_flops
opt_clean

# FLOPS
# Only the first flavor's sequential library is offered, so flops come out in it.
set flop_lib [lsearch -inline -glob [kit_libs SS [lindex $vt_flavors 0]] *_SEQ_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.9"   ;# a few gate inputs and their wire, in fF
close $handle

set abc_libs {}
foreach lib $libs {
  lappend abc_libs -liberty $lib
}
# The 700 ps target leaves the period's clock-to-output, setup and uncertainty
# aside. With all three flavors offered, SLVT stays under a third of the cells.
abc -script $platform_dir/../../scripts/abc_speed.script -D 700 -constr $constraints {*}$abc_libs {*}$dont_use_args

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
insbuf -buf $buffer_cell A Y
check -assert -mapped
opt_clean -purge

# OUTPUTS
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
tee -q -o $out_dir/stat.txt stat {*}$abc_libs

# CELL COUNT
set counts [dict create total 0 buffer 0 tie 0 flop 0 no_twin 0 clock_gate 0 LVT 0 RVT 0 SLVT 0]
set others {}
set handle [open $out_dir/stat.txt]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s+([0-9]+)\s+\S+\s+(\S+)$} $line -> number cell] || $cell in {wires ports cells}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> tag]} {
    lappend others "$cell $number"
    continue
  }
  dict incr counts total $number
  dict incr counts [lindex $vt_flavors [lsearch $vt_tags $tag]] $number
  switch -glob $cell {
    BUF* { dict incr counts buffer $number }
    TIE* { dict incr counts tie $number }
    ICG* { dict incr counts clock_gate $number }
    DFFHQN* { dict incr counts flop $number }
    DFF* - DHL* - DLL* {
      dict incr counts flop $number
      dict incr counts no_twin $number
    }
  }
}
close $handle

set total [dict get $counts total]
set report [open $out_dir/cells.txt w]
puts $report "level            $level"
puts $report "cells            $total"
puts $report "logic cells      [expr {$total - [dict get $counts buffer] - [dict get $counts tie]}]"
puts $report "buffers          [dict get $counts buffer]"
puts $report "flops            [dict get $counts flop]"
puts $report "no scan twin     [dict get $counts no_twin]"
puts $report "clock gates      [dict get $counts clock_gate]"
foreach flavor $vt_flavors {
  puts $report [format "%-16s %d (%.1f%%)" $flavor [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / max($total, 1)}]]
}
foreach other $others {
  puts $report [format "%-16s %s" [lindex $other 0] [lindex $other 1]]
}
close $report
