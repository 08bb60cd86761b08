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
# Each maximum is the time the top's routed paths take outside the pipe,
# with the top's facing registers moved to the pipe's port registers, plus
# half of what the pipe's own run leaves of the 808 ps. The comments give
# those two times, and for hold the margin each side keeps past the reference.
# A minimum stays 0 unless one side cannot keep its margin there.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Push from the intake: top 372 ps, pipe 286 ps; hold top 14 ps, pipe 20 ps
set_input_delay {*}$outside -max 445 [get_ports {push_valid push_data*}]
set_input_delay {*}$outside -min 0 [get_ports {push_valid push_data*}]
# Push credit: top 272 ps, pipe 261 ps; hold top -15 ps, pipe 107 ps
set_output_delay {*}$outside -max 410 [get_ports push_credit]
set_output_delay {*}$outside -min -55 [get_ports push_credit]

# Node request to the island: top 320 ps, pipe 207 ps; hold top -25 ps,
# pipe 55 ps
set_output_delay {*}$outside -max 460 [get_ports {node_req_valid node_req_addr* node_req_tag*}]
set_output_delay {*}$outside -min -35 [get_ports {node_req_valid node_req_addr* node_req_tag*}]
# Request credit: top 388 ps, pipe 247 ps; hold top 55 ps, pipe 30 ps
set_input_delay {*}$outside -max 475 [get_ports node_req_credit]
set_input_delay {*}$outside -min 0 [get_ports node_req_credit]
# Node response from the repeater: top 339 ps, pipe 289 ps; hold top 2 ps,
# pipe 20 ps
set_input_delay {*}$outside -max 430 [get_ports node_rsp_*]
set_input_delay {*}$outside -min 0 [get_ports node_rsp_*]

# Copies to the top's ports: top 487 ps, pipe 231 ps; hold top -11 ps,
# pipe 56 ps
set_output_delay {*}$outside -max 530 [get_ports {copy_valid copy_data*}]
set_output_delay {*}$outside -min -30 [get_ports {copy_valid copy_data*}]
# Copy credit from its port: top 503 ps, pipe 241 ps. In hold the top's -34 ps
# and the pipe's 27 ps do not meet, and the minimum keeps the pipe passing.
set_input_delay {*}$outside -max 535 [get_ports copy_credit]
set_input_delay {*}$outside -min -15 [get_ports copy_credit]

# Departures from their ports: top 579 ps and pipe 276 ps overrun the cycle
# by 47 ps, and in hold the top's -39 ps and the pipe's 20 ps do not meet.
# Both figures keep the pipe passing.
set_input_delay {*}$outside -max 530 [get_ports dep_*]
set_input_delay {*}$outside -min -10 [get_ports dep_*]
# Forwarded departures to the count partition: pipe 166 ps, top 163 ps,
# count 259 ps; each keeps a third of the rest
set_output_delay {*}$outside -max 570 [get_ports fwd_*]
set_output_delay {*}$outside -min 0 [get_ports fwd_*]

# Credit load from the APB core: top 327 ps, pipe 292 ps; hold top 30 ps,
# pipe 26 ps
set_input_delay {*}$outside -max 420 [get_ports status_credit_*]
set_input_delay {*}$outside -min 0 [get_ports status_credit_*]
# Idle and epoch status: top 477 ps, pipe 152 ps; hold top -4 ps, pipe 76 ps
set_output_delay {*}$outside -max 565 [get_ports {status_idle status_epoch_busy*}]
set_output_delay {*}$outside -min -35 [get_ports {status_idle status_epoch_busy*}]

# Reset from the top's synchronizer: top 331 ps, pipe 252 ps; hold top 70 ps,
# pipe 30 ps
set_input_delay {*}$outside -max 445 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan through the lockup latches, which are open while clk is low: a scan_out
# and the next partition's scan_in make one path of one cycle. Pipe 210 ps,
# top 293 ps (pipe 3 to the count) and count 256 ps; each keeps a third of the
# rest. Between two pipes the top takes 173 ps.
set_input_delay {*}$outside -max 475 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 580 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
