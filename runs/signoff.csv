name,figure,value
anmf,bench_cycles_per_vector,77
anmf,cell_area_um2,1.35821e+06
anmf,core_area_um2,3.71664e+06
anmf,die_area_um2,3.83416e+06
anmf,excepted_endpoints,16264
anmf,exceptions,16
anmf,hold_slack_ns,0.065643
anmf,max_delays_ns,8
anmf,period_ns,8.695
anmf,power_mw,37.7524
anmf,setup_slack_ns,0.351442
anmf,synth_cells,172364
anmf,timed_endpoints,49606
anmf,wire_length_um,4.38289e+06
anmf_bin_mask,bench_cycles_per_vector,77
anmf_bin_mask,cell_area_um2,1.3897e+06
anmf_bin_mask,core_area_um2,3.71664e+06
anmf_bin_mask,die_area_um2,3.83416e+06
anmf_bin_mask,excepted_endpoints,16368
anmf_bin_mask,exceptions,16
anmf_bin_mask,hold_slack_ns,0.062751
anmf_bin_mask,max_delays_ns,8
anmf_bin_mask,period_ns,8.695
anmf_bin_mask,power_mw,36.7088
anmf_bin_mask,setup_slack_ns,0.162315
anmf_bin_mask,synth_cells,172104
anmf_bin_mask,timed_endpoints,49903
anmf_bin_mask,wire_length_um,5.14895e+06
