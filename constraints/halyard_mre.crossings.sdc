# RESET INPUTS
# rst_n and presetn are asynchronous. They reach only their reset synchronizers
# (and, in test mode, the plain stages behind them), so they get a bound instead
# of an input delay and no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Asynchronous inputs, bounded above.
set_false_path -hold -from [get_ports {rst_n presetn}]

# PCLK TO CLK
# Each path ends on a synchronizer's first stage, or on the command copy, which
# is loaded only once the synchronized request is seen. One clk period keeps the
# copied bits settled well ahead of that.
set to_core [get_pins {
  u_apb_core.u_request_sync.first_stage*/D
  u_apb_core.u_apb_reset_sync.first_stage*/D
  u_apb_core.command_*/D
}]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to $to_core
# Asynchronous crossings, bounded above.
set_false_path -hold -from [get_clocks pclk] -to $to_core

# CLK TO PCLK
# The acknowledge and the core reset end on synchronizers. The read data and
# error are taken only after the synchronized acknowledge.
set to_apb [get_pins {
  u_apb_slave.u_ack_sync.first_stage*/D
  u_apb_slave.u_core_reset_sync.first_stage*/D
  u_apb_slave.apb_rdata*/D
  u_apb_slave.apb_slverr*/D
}]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to $to_apb
# Asynchronous crossings, bounded above.
set_false_path -hold -from [get_clocks clk] -to $to_apb
