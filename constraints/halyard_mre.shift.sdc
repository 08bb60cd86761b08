create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Shift mode: scan_en opens every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers follow their pins, as during a test.
set_case_analysis 1 [get_ports test_mode]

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

# CLK PORTS
# The tester holds every functional port for the whole 10 ns shift cycle, and
# the scan ports get the same 40% split on each side.
set outside [at_mean_arrival clk]
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] desc_valid desc_data* dep* copy*_credit free_ready*}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] desc_ready copy*_valid copy*_data* free_valid* free_handle*}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# PCLK PORTS
# Chain 8 holds the pclk registers.
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {scan_in[8] apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_outputs [get_ports {scan_out[8] apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

source [file dirname [info script]]/halyard_mre.crossings.sdc
