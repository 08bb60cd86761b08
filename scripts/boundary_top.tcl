source [file dirname [info script]]/../flow/common.tcl

# One corner a session, as sign-off times the top: the partitions as their
# views of that corner, the routed SPEF, functional mode. The SDC is read
# again after the SPEF, so that its port budgets count from the reference
# register as the extracted tree places it.
load_stage final
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
read_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "$build/final.spef"}]
read_constraints $::env(SDC_FUNC)
sta::worst_slack_cmd max
puts [format "SLACK %s setup %.1f hold %.1f" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# CLOCK ARRIVALS
# Early and late arrival of the rising edge, in ps from the clock port.
proc arrival {pin} {
  format "%.1f %.1f" [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

foreach clock {clk pclk} {
  set words [at_mean_arrival $clock]
  set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  puts "REFERENCE $corner $clock [get_full_name $pin] [arrival $pin]"
}
foreach inst [macros] {
  if {[[$inst getMaster] getName] in $partitions} {
    set pin [get_pins [$inst getName]/clk]
    puts "PIN $corner [get_full_name $pin] [arrival $pin]"
  }
}

# BOUNDARY PATHS BY INTERFACE
# Paths into a view end at its pins, and paths out of it start there. Setup
# is read at the slow corner and hold at the fast one.
set interfaces {
  mre_pipe {
    push {push_valid push_data*} push_credit push_credit
    node_req {node_req_valid node_req_addr* node_req_tag*} node_req_credit node_req_credit
    node_rsp node_rsp_* copy {copy_valid copy_data*} copy_credit copy_credit
    dep dep_* fwd fwd_* status_credit status_credit_* status {status_idle status_epoch_busy*}
    rst_n rst_n scan_in scan_in* scan_out scan_out*
  }
  mre_count {
    set {set_valid set_handle* set_count*} set_ready set_ready dec dec_*
    free {free_valid* free_handle*} free_ready free_ready* init_done init_done
    status status_* rst_n rst_n scan_in scan_in* scan_out scan_out*
  }
}
set types [dict get {slow {max} fast {min} typical {}} $corner]
foreach inst [macros] {
  set master [[$inst getMaster] getName]
  if {$master ni $partitions} {
    continue
  }
  set name [$inst getName]
  foreach type $types {
    dict for {interface patterns} [dict get $interfaces $master] {
      set pins [get_pins [lmap pattern $patterns {string cat $name/ $pattern}]]
      if {[llength $pins] == 0} {
        utl::error FLW 130 "no pin of $name matches $patterns"
      }
      set direction [get_property [lindex $pins 0] direction]
      set side [dict get {input to output from} $direction]
      set paths [find_timing_paths -$side $pins -path_delay $type]
      if {[llength $paths] == 0} {
        puts "BOUNDARY $corner $name $interface $type none"
        continue
      }
      set path [lindex $paths 0]
      puts [format "BOUNDARY %s %s %s %s %.1f from %s to %s" $corner $name $interface $type \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
