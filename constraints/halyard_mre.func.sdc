create_clock -name clk -period 833 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]

source [file dirname [info script]]/mre_environment.sdc
# Timing views are written with WRITE_VIEWS=1, which leaves the clock ports
# undriven, because write_timing_model counts their driver into every arc.
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
}

# The group table and the node banks have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

source /opt/signoff/sdc.tcl

# TRAFFIC PORTS
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 450 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$outside -max 450 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

set_input_delay {*}$outside -max 375 [get_ports dep*]
set_input_delay {*}$outside -min 0 [get_ports dep*]

set_input_delay {*}$outside -max 330 [get_ports copy*_credit]
set_input_delay {*}$outside -min 0 [get_ports copy*_credit]
set_output_delay {*}$outside -max 330 [get_ports {copy*_valid copy*_data*}]
set_output_delay {*}$outside -min 0 [get_ports {copy*_valid copy*_data*}]

set_input_delay {*}$outside -max 415 [get_ports free_ready*]
set_input_delay {*}$outside -min 0 [get_ports free_ready*]
set_output_delay {*}$outside -max 415 [get_ports {free_valid* free_handle*}]
set_output_delay {*}$outside -min 0 [get_ports {free_valid* free_handle*}]

# APB PORTS
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS
# Chains 0 to 7 are on clk and chain 8 is on pclk. With scan_en low only the
# scan inputs of registers see them, so they take the tightest traffic budget.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 330 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 330 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# A lockup latch passes scan data alone. Its output reaches only the scan
# inputs of the next partition's chain, which scan_en low deselects, so its
# input is timed in shift mode only. The latches come with the scan stitch.
set lockup_inputs [get_pins -quiet scan_lockup_*/D]
if {[llength $lockup_inputs] > 0} {
  set_false_path -to $lockup_inputs
}

set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

source [file dirname [info script]]/halyard_mre.crossings.sdc
