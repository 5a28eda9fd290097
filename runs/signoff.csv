name,figure,value
fundao_caf,bench_search_cycles,9361
fundao_caf,cell_area_um2,3086.35
fundao_caf,core_area_um2,7391.9
fundao_caf,die_area_um2,85505.4
fundao_caf,excepted_endpoints,228
fundao_caf,exceptions,15
fundao_caf,hold_slack_ns,0.012019
fundao_caf,max_delays_ns,10.9766
fundao_caf,period_ns,0.976562
fundao_caf,power_mw,135.223
fundao_caf,setup_slack_ns,0.069417
fundao_caf,synth_cells,16038
fundao_caf,timed_endpoints,16818
fundao_caf,wire_length_um,230982
lag_slice,bench_search_cycles,9361
lag_slice,cell_area_um2,2703.5
lag_slice,core_area_um2,8715.92
lag_slice,die_area_um2,8715.92
lag_slice,excepted_endpoints,0
lag_slice,exceptions,2
lag_slice,hold_slack_ns,0.009613
lag_slice,period_ns,0.976562
lag_slice,power_mw,16.3695
lag_slice,setup_slack_ns,0.027915
lag_slice,synth_cells,15734
lag_slice,timed_endpoints,12634
lag_slice,wire_length_um,119549
