name,figure,value
fundao_caf,bench_search_cycles,9361
fundao_caf,cell_area_um2,2786.19
fundao_caf,core_area_um2,7391.9
fundao_caf,die_area_um2,85505.4
fundao_caf,excepted_endpoints,344
fundao_caf,exceptions,18
fundao_caf,hold_slack_ns,0.008786
fundao_caf,max_delays_ns,10.9766
fundao_caf,period_ns,0.976562
fundao_caf,power_mw,351.321
fundao_caf,setup_slack_ns,0.064099
fundao_caf,synth_cells,15386
fundao_caf,timed_endpoints,16340
fundao_caf,wire_length_um,222204
fundao_caf_eco1,bench_search_cycles,9361
fundao_caf_eco1,cell_area_um2,2853.25
fundao_caf_eco1,core_area_um2,7391.9
fundao_caf_eco1,die_area_um2,85505.4
fundao_caf_eco1,excepted_endpoints,228
fundao_caf_eco1,exceptions,15
fundao_caf_eco1,hold_slack_ns,0.008786
fundao_caf_eco1,max_delays_ns,10.9766
fundao_caf_eco1,period_ns,0.976562
fundao_caf_eco1,power_mw,351.488
fundao_caf_eco1,setup_slack_ns,0.027728
fundao_caf_eco1,synth_cells,15858
fundao_caf_eco1,timed_endpoints,16734
fundao_caf_eco1,wire_length_um,231081
lag_slice,bench_search_cycles,9361
lag_slice,cell_area_um2,2661.07
lag_slice,core_area_um2,8715.92
lag_slice,die_area_um2,8715.92
lag_slice,excepted_endpoints,0
lag_slice,exceptions,2
lag_slice,hold_slack_ns,0.009785
lag_slice,period_ns,0.976562
lag_slice,power_mw,42.9775
lag_slice,setup_slack_ns,0.038547
lag_slice,synth_cells,15681
lag_slice,timed_endpoints,12558
lag_slice,wire_length_um,113956
