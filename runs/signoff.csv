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
