name,figure,value
mre_pipe,cell_area_um2,2029.32
mre_pipe,core_area_um2,4079.78
mre_pipe,die_area_um2,4375.57
mre_pipe,hold_slack_ns,0.007826
mre_pipe,period_ns,0.833
mre_pipe,power_mw,12.5949
mre_pipe,setup_slack_ns,0.00838
mre_pipe,synth_cells,7848
