# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# PORT ELECTRICAL
# Timing views are written with WRITE_VIEWS=1 and no driving cell on any
# input: write_timing_model counts a port's driver into the setup and hold
# arcs of that port (the pipe's dep_handle[6] at FF, synthesized netlist:
# setup 7.1 ps with the driver, -2.8 ps without; hold -2.6 and -1.5 ps),
# while the parent times its own driver up to the pin.
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]
