# LEVELS
# Partitions route and carry their supply pins up to M5. The top routes up to
# M7 and keeps M8 and M9 for its grid.
set partitions {mre_pipe mre_count}
set is_partition [expr {$level in $partitions}]
set min_route_layer M2
set max_route_layer [expr {$is_partition ? "M5" : "M7"}]
set supply_pin_layer [expr {$is_partition ? "M5" : "M9"}]
set target_utilization [dict get {mre_pipe 0.54 mre_count 0.52 halyard_mre 0} $level]
set scan_chains [dict get {mre_pipe 8 mre_count 8 halyard_mre 9} $level]
set macro_halo 2.0                    ;# row cut-out around every macro and partition
set tap_distance 25

# KIT
# Libraries, LEFs and the cells kept out are shared with synthesis.
source [file dirname [info script]]/platform.tcl
set platform $platform_dir
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set memories {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeram7_256x32}
set macro_lefs [lmap name $memories {macro_lef $name}]
set tap_master TAPCELL_ASAP7_75t_R

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set hold_margin_ps 10                 ;# flat timing at the top reads hold 4 to 6 ps worse
# The scan chains' shift paths and the memories' inputs took about 1,900 hold
# buffers in the pipe after its tree, past the default cap of 20% of the cells.
set hold_buffer_percent 40
# The ECO on the routed block mends hold below this margin only: flat timing
# at the top read hold inside a block 4 to 6 ps worse than the block alone.
set eco_hold_margin_ps 6
# The ECO repairs setup to this margin, since the nets rerouted around its
# changes move their paths' slack by a few ps (count partition: +0.2 ps on
# the routed block's extraction, -11.5 ps after a reroute of 440 nets).
set eco_setup_margin_ps 5

# ROUTING
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
# The top's router had 6 markers left after its pass 16 and held them through
# the next passes on one thread (up to 10 minutes a pass); it stops after 18
# passes and the ECO reroutes the nets that the markers name. The pipe's
# router held 4 markers from its pass 9, and its passes on stubborn tiles took
# 23 minutes each, so it stops after 11. The count converges and keeps the
# router's own limit.
set route_end_iteration [dict get {mre_pipe 11 mre_count {} halyard_mre 18} $level]
set fill_cells [concat {*}[lmap tag $vt_tags {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
