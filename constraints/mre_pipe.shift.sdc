create_clock -name clk -period 10000 [get_ports clk]

# Shift mode: scan_en opens every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers follow their pins, as during a test.
set_case_analysis 1 [get_ports test_mode]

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
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
