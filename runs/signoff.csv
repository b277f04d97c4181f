name,figure,value
eq_cluster,cell_area_um2,1441.99
eq_cluster,core_area_um2,78727
eq_cluster,die_area_um2,80077
eq_cluster,excepted_endpoints,16
eq_cluster,exceptions,9
eq_cluster,hold_slack_ns,0.005722
eq_cluster,max_delays_ns,3
eq_cluster,period_ns,1
eq_cluster,setup_slack_ns,0.007926
eq_cluster,synth_cells,4521
eq_cluster,timed_endpoints,12128
eq_cluster,wire_length_um,145185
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
