read_db $::env(IMAGE_INPUT)

# About 4 pixels a micron, the least at which the cells are drawn, and at
# most 1700 pixels across. The supply grid and the wires are left out.
set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -width [expr {min(1700, round(4.5 * $die_width))}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/* false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_OUTPUT)
