create_clock -name clk -period 833 [get_ports clk]

# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]

source [file dirname [info script]]/mre_environment.sdc

# Timing views are written with WRITE_VIEWS=1, which leaves the clock port
# undriven, because write_timing_model counts its driver into every arc.
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# The queue's register files have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n scan_in* push_valid push_data* node_req_credit node_rsp_* copy_credit dep_* status_credit_*}]
set outputs [get_ports {scan_out* push_credit node_req_valid node_req_addr* node_req_tag* copy_valid copy_data* fwd_* status_idle status_epoch_busy*}]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 500 $outputs
set_output_delay {*}$outside -min 0 $outputs
