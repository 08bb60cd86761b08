set root [file normalize [file dirname [info script]]/../..]
set limit 12.0                       ;# um
set pairs {{u_pipe0 u_pipe1} {u_pipe2 u_pipe3} {u_count u_pipe2}}

# INPUT
# CHANNEL_INPUT names the top's .odb, or a DEF read with the kit's technology
# LEF and the LEFs in CHANNEL_LEFS.
set input $::env(CHANNEL_INPUT)
if {![file exists $input]} {
  puts "CHANNEL FAIL missing $input"
  exit 1
}
if {[file extension $input] eq ".def"} {
  set level halyard_mre
  source $root/flow/settings.tcl
  read_lef $tech_lef
  foreach path $::env(CHANNEL_LEFS) {
    read_lef $path
  }
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PAIRS
# Two partitions face each other across a channel where their extents overlap
# along one axis. The channel is the gap along the other.
set failed 0
foreach pair $pairs {
  set boxes {}
  foreach name $pair {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      puts "CHANNEL FAIL $name is not placed in $input"
      exit 1
    }
    lappend boxes [$inst getBBox]
  }
  lassign $boxes a b
  set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  set text [join $pair " and "]
  if {$overlap_y > 0 && $overlap_x <= 0} {
    set gap [expr {-double($overlap_x) / $dbu}]
  } elseif {$overlap_x > 0 && $overlap_y <= 0} {
    set gap [expr {-double($overlap_y) / $dbu}]
  } else {
    puts "CHANNEL FAIL $text do not face each other across a channel"
    incr failed
    continue
  }
  set verdict [expr {$gap <= $limit ? "PASS" : "FAIL"}]
  puts [format "CHANNEL %s %s %.2f um (limit %.0f)" $verdict $text $gap $limit]
  if {$verdict eq "FAIL"} {
    incr failed
  }
}
puts "CHANNEL $failed failed"
exit [expr {$failed > 0}]
