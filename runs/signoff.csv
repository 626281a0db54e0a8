name,figure,value
loksa_bf,bench_window_cycles,32768
loksa_bf,cell_area_um2,234890
loksa_bf,core_area_um2,4.80989e+06
loksa_bf,die_area_um2,4.90935e+06
loksa_bf,die_aspect,2.00005
loksa_bf,excepted_endpoints,1688
loksa_bf,exceptions,8
loksa_bf,hold_slack_ns,0.065495
loksa_bf,max_delays_ns,51.764
loksa_bf,period_ns,11.764
loksa_bf,power_mw,86.0234
loksa_bf,setup_slack_ns,0.289714
loksa_bf,synth_cells,15729
loksa_bf,timed_endpoints,14718
loksa_bf,wire_length_um,1.75007e+06
loksa_bf_flag,bench_window_cycles,32768
loksa_bf_flag,cell_area_um2,235566
loksa_bf_flag,core_area_um2,4.80989e+06
loksa_bf_flag,die_area_um2,4.90935e+06
loksa_bf_flag,die_aspect,2.00005
loksa_bf_flag,eco_cells,101
loksa_bf_flag,excepted_endpoints,1692
loksa_bf_flag,exceptions,8
loksa_bf_flag,hold_slack_ns,0.065754
loksa_bf_flag,max_delays_ns,51.764
loksa_bf_flag,period_ns,11.764
loksa_bf_flag,power_mw,86.0431
loksa_bf_flag,setup_slack_ns,0.289714
loksa_bf_flag,synth_cells,15805
loksa_bf_flag,timed_endpoints,14724
loksa_bf_flag,wire_length_um,1.75806e+06
loksa_bf_revb,bench_window_cycles,32768
loksa_bf_revb,cell_area_um2,237147
loksa_bf_revb,core_area_um2,4.80989e+06
loksa_bf_revb,die_area_um2,4.90935e+06
loksa_bf_revb,die_aspect,2.00005
loksa_bf_revb,eco_cells,190
loksa_bf_revb,excepted_endpoints,1692
loksa_bf_revb,exceptions,8
loksa_bf_revb,hold_slack_ns,0.065866
loksa_bf_revb,max_delays_ns,51.764
loksa_bf_revb,period_ns,11.764
loksa_bf_revb,power_mw,86.0657
loksa_bf_revb,setup_slack_ns,0.289714
loksa_bf_revb,synth_cells,15983
loksa_bf_revb,timed_endpoints,14724
loksa_bf_revb,wire_length_um,1.76503e+06
