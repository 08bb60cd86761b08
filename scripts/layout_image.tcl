read_db $::env(IMAGE_INPUT)

# The picture is drawn by scripts/layout_image.py from this list of the
# die, the partitions, the memories and the placed standard cells, in
# database units. Fill, tap and other physical cells are left out.
set block [ord::get_db_block]
set die [$block getDieArea]
set out [open $::env(IMAGE_SHAPES) w]
set stage [file rootname [file tail $::env(IMAGE_INPUT)]]
puts $out "die [$block getName] $stage [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

set partition_masters {mre_pipe mre_count}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    set kind [expr {[$master getName] in $partition_masters ? "partition" : "memory"}]
    puts $out "$kind [$inst getName] [$master getName] $corners"
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    puts $out "cell $corners"
  }
}

close $out
