source [file dirname [info script]]/common.tcl

load_stage pdn
read_constraints $::env(SDC_FUNC)

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
global_connect

# GLOBAL PLACEMENT
# The top has room to spare, so its density target keeps each unit's logic
# together instead of spreading it over the die, and it skips the
# routability passes, which there took most of the run. The top's critical
# nets get up to 8 times the weight of the others (the default is 1.9),
# because ready_enable and the island's arrival registers drive loads across
# the die, and at the default weight their buffer trees took detours.
if {$is_partition} {
  global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
} else {
  global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1 -timing_driven_net_weight_max 8
}
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1

# CHECKS
set failures {}

# Every endpoint is constrained and every clock reaches its registers.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [string trim [utl::redirectStringEnd]]
if {$setup_report ne ""} {
  puts $setup_report
  lappend failures "check_setup"
}

# Macros lie inside the core, on the manufacturing grid, fixed, and apart.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [[ord::get_db_block] getCoreArea]
set placed_macros [macros]
foreach inst $placed_macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend failures "macro $name off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name not fixed"
  }
}
foreach a $placed_macros {
  foreach b [lrange $placed_macros [expr {[lsearch $placed_macros $a] + 1}] end] {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      lappend failures "macros [$a getName] and [$b getName] overlap"
    }
  }
}

# Every supply pin is on a net, and both nets form one grid reaching a pin.
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins unconnected"
}
# Cells are not on rows yet, so only the fixed part of the grid is traced.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  write_db $build/gpl_failed.odb
  utl::error FLW 20 "global placement checks failed:\n[join $failures \n]"
}

write_stage gpl
