name,figure,value
eq_slice,cell_area_um2,2449.22
eq_slice,core_area_um2,6625.15
eq_slice,die_area_um2,7054.39
eq_slice,excepted_endpoints,0
eq_slice,exceptions,1
eq_slice,hold_slack_ns,0.00866
eq_slice,period_ns,1
eq_slice,setup_slack_ns,0.054826
eq_slice,synth_cells,14530
eq_slice,timed_endpoints,14090
eq_slice,wire_length_um,87405.3
