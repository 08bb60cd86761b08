source [file dirname [info script]]/common.tcl

load_stage final

# CONSTRAINTS
# One mode per session, since a second SDC would add to the first. The mode
# is written back as the tool resolved it, so the written file needs none of
# the scripts that the constraints source.
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
utl::info FLW 3 "wrote $::env(HANDOFF_SDC)"
