name,figure,value
eq_cluster,bench_latency_cycles,8
eq_cluster,bench_overlap_cycles,1
eq_cluster,bench_samples_per_cycle,32
eq_cluster,bench_update_cycles,2602
eq_cluster,bench_update_cycles_s64,10604
eq_cluster,cell_area_um2,1447.4
eq_cluster,core_area_um2,78727
eq_cluster,die_area_um2,80077
eq_cluster,excepted_endpoints,16
eq_cluster,exceptions,9
eq_cluster,hold_slack_ns,0.004449
eq_cluster,logic_power_mw,4.65867
eq_cluster,max_delays_ns,3
eq_cluster,period_ns,1
eq_cluster,power_mw,163.036
eq_cluster,setup_slack_ns,0.00901
eq_cluster,synth_cells,4825
eq_cluster,timed_endpoints,12383
eq_cluster,wire_length_um,149797
eq_cluster_eco1,bench_latency_cycles,8
eq_cluster_eco1,bench_overlap_cycles,1
eq_cluster_eco1,bench_samples_per_cycle,32
eq_cluster_eco1,bench_update_cycles,2602
eq_cluster_eco1,bench_update_cycles_s64,10604
eq_cluster_eco1,cell_area_um2,1488.22
eq_cluster_eco1,core_area_um2,78727
eq_cluster_eco1,die_area_um2,80077
eq_cluster_eco1,excepted_endpoints,16
eq_cluster_eco1,exceptions,9
eq_cluster_eco1,hold_slack_ns,0.005569
eq_cluster_eco1,max_delays_ns,3
eq_cluster_eco1,period_ns,1
eq_cluster_eco1,power_mw,173.171
eq_cluster_eco1,rerouted_nets,1189
eq_cluster_eco1,setup_slack_ns,0.010565
eq_cluster_eco1,synth_cells,4793
eq_cluster_eco1,timed_endpoints,12348
eq_cluster_eco1,wire_length_um,155442
eq_cluster_eco2,bench_latency_cycles,8
eq_cluster_eco2,bench_overlap_cycles,1
eq_cluster_eco2,bench_samples_per_cycle,32
eq_cluster_eco2,bench_update_cycles,2602
eq_cluster_eco2,bench_update_cycles_s64,10604
eq_cluster_eco2,cell_area_um2,1492.89
eq_cluster_eco2,core_area_um2,78727
eq_cluster_eco2,die_area_um2,80077
eq_cluster_eco2,excepted_endpoints,16
eq_cluster_eco2,exceptions,9
eq_cluster_eco2,hold_slack_ns,0.004437
eq_cluster_eco2,logic_power_mw,4.66066
eq_cluster_eco2,max_delays_ns,3
eq_cluster_eco2,period_ns,1
eq_cluster_eco2,power_mw,163.041
eq_cluster_eco2,rerouted_nets,52
eq_cluster_eco2,setup_slack_ns,0.008898
eq_cluster_eco2,synth_cells,4810
eq_cluster_eco2,timed_endpoints,12393
eq_cluster_eco2,wire_length_um,150346
eq_cluster_spares,bench_latency_cycles,8
eq_cluster_spares,bench_overlap_cycles,1
eq_cluster_spares,bench_samples_per_cycle,32
eq_cluster_spares,bench_update_cycles,2602
eq_cluster_spares,bench_update_cycles_s64,10604
eq_cluster_spares,cell_area_um2,1722.9
eq_cluster_spares,core_area_um2,70698.7
eq_cluster_spares,die_area_um2,71977.2
eq_cluster_spares,excepted_endpoints,28
eq_cluster_spares,exceptions,13
eq_cluster_spares,hold_slack_ns,0.004342
eq_cluster_spares,logic_energy_pj,4.91475
eq_cluster_spares,max_delays_ns,2.7
eq_cluster_spares,period_ns,0.9
eq_cluster_spares,power_mw,184.149
eq_cluster_spares,setup_slack_ns,0.014031
eq_cluster_spares,synth_cells,5208
eq_cluster_spares,timed_endpoints,13061
eq_cluster_spares,wire_length_um,209837
eq_slice,bench_latency_cycles,8
eq_slice,bench_overlap_cycles,1
eq_slice,bench_samples_per_cycle,32
eq_slice,bench_update_cycles,2602
eq_slice,bench_update_cycles_s64,10604
eq_slice,cell_area_um2,2366.33
eq_slice,core_area_um2,6625.15
eq_slice,die_area_um2,7054.39
eq_slice,excepted_endpoints,0
eq_slice,exceptions,1
eq_slice,hold_slack_ns,0.006693
eq_slice,logic_power_mw,6.82525
eq_slice,period_ns,1
eq_slice,power_mw,19.7972
eq_slice,setup_slack_ns,0.049031
eq_slice,synth_cells,14645
eq_slice,timed_endpoints,14093
eq_slice,wire_length_um,89760
eq_slice_spares,bench_latency_cycles,8
eq_slice_spares,bench_overlap_cycles,1
eq_slice_spares,bench_samples_per_cycle,32
eq_slice_spares,bench_update_cycles,2602
eq_slice_spares,bench_update_cycles_s64,10604
eq_slice_spares,cell_area_um2,2498.63
eq_slice_spares,core_area_um2,6625.15
eq_slice_spares,die_area_um2,7054.39
eq_slice_spares,excepted_endpoints,0
eq_slice_spares,exceptions,1
eq_slice_spares,hold_slack_ns,0.006998
eq_slice_spares,logic_energy_pj,7.16081
eq_slice_spares,period_ns,0.9
eq_slice_spares,power_mw,22.336
eq_slice_spares,setup_slack_ns,0.034717
eq_slice_spares,synth_cells,14517
eq_slice_spares,timed_endpoints,14093
eq_slice_spares,wire_length_um,87313.9
