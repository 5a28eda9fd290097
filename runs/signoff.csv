name,figure,value
fundao_caf,bench_search_cycles,9361
fundao_caf,cell_area_um2,2973.78
fundao_caf,core_area_um2,46337.3
fundao_caf,die_area_um2,85505.4
fundao_caf,excepted_endpoints,228
fundao_caf,exceptions,15
fundao_caf,hold_slack_ns,0.011437
fundao_caf,max_delays_ns,10.9766
fundao_caf,period_ns,0.976562
fundao_caf,power_mw,135.971
fundao_caf,setup_slack_ns,0.151276
fundao_caf,synth_cells,16178
fundao_caf,timed_endpoints,16874
fundao_caf,wire_length_um,230697
fundao_caf_1152,bench_search_cycles,9361
fundao_caf_1152,cell_area_um2,2973.78
fundao_caf_1152,core_area_um2,46337.3
fundao_caf_1152,die_area_um2,85505.4
fundao_caf_1152,excepted_endpoints,228
fundao_caf_1152,exceptions,15
fundao_caf_1152,hold_slack_ns,0.011437
fundao_caf_1152,max_delays_ns,10.868
fundao_caf_1152,period_ns,0.868
fundao_caf_1152,power_mw,144.165
fundao_caf_1152,setup_slack_ns,0.042714
fundao_caf_1152,synth_cells,16178
fundao_caf_1152,timed_endpoints,16874
fundao_caf_1152,wire_length_um,230697
fundao_caf_square,bench_search_cycles,9361
fundao_caf_square,cell_area_um2,2895
fundao_caf_square,core_area_um2,47051.6
fundao_caf_square,die_area_um2,87715.4
fundao_caf_square,excepted_endpoints,228
fundao_caf_square,exceptions,15
fundao_caf_square,hold_slack_ns,0.0086
fundao_caf_square,max_delays_ns,10.9766
fundao_caf_square,period_ns,0.976562
fundao_caf_square,power_mw,133.405
fundao_caf_square,setup_slack_ns,0.14437
fundao_caf_square,synth_cells,16178
fundao_caf_square,timed_endpoints,16862
fundao_caf_square,wire_length_um,206883
fundao_caf_square_1152,bench_search_cycles,9361
fundao_caf_square_1152,cell_area_um2,2895
fundao_caf_square_1152,core_area_um2,47051.6
fundao_caf_square_1152,die_area_um2,87715.4
fundao_caf_square_1152,excepted_endpoints,228
fundao_caf_square_1152,exceptions,15
fundao_caf_square_1152,hold_slack_ns,0.0086
fundao_caf_square_1152,max_delays_ns,10.868
fundao_caf_square_1152,period_ns,0.868
fundao_caf_square_1152,power_mw,141.32
fundao_caf_square_1152,setup_slack_ns,0.035807
fundao_caf_square_1152,synth_cells,16178
fundao_caf_square_1152,timed_endpoints,16862
fundao_caf_square_1152,wire_length_um,206883
lag_slice,bench_search_cycles,9361
lag_slice,cell_area_um2,2720.04
lag_slice,core_area_um2,8715.92
lag_slice,die_area_um2,8715.92
lag_slice,excepted_endpoints,0
lag_slice,exceptions,2
lag_slice,hold_slack_ns,0.009986
lag_slice,period_ns,0.976562
lag_slice,power_mw,16.4574
lag_slice,setup_slack_ns,0.0358
lag_slice,synth_cells,16209
lag_slice,timed_endpoints,12670
lag_slice,wire_length_um,119372
lag_slice_1152,bench_search_cycles,9361
lag_slice_1152,cell_area_um2,2720.04
lag_slice_1152,core_area_um2,8715.92
lag_slice_1152,die_area_um2,8715.92
lag_slice_1152,excepted_endpoints,0
lag_slice_1152,exceptions,2
lag_slice_1152,hold_slack_ns,0.009986
lag_slice_1152,period_ns,0.868
lag_slice_1152,power_mw,17.417
lag_slice_1152,setup_slack_ns,0.035238
lag_slice_1152,synth_cells,16209
lag_slice_1152,timed_endpoints,12670
lag_slice_1152,wire_length_um,119372
lag_slice_tall,bench_search_cycles,9361
lag_slice_tall,cell_area_um2,2698.09
lag_slice_tall,core_area_um2,8715.11
lag_slice_tall,die_area_um2,8715.11
lag_slice_tall,excepted_endpoints,0
lag_slice_tall,exceptions,2
lag_slice_tall,hold_slack_ns,0.009305
lag_slice_tall,period_ns,0.976562
lag_slice_tall,power_mw,16.1581
lag_slice_tall,setup_slack_ns,0.128191
lag_slice_tall,synth_cells,16209
lag_slice_tall,timed_endpoints,12666
lag_slice_tall,wire_length_um,104801
lag_slice_tall_1152,bench_search_cycles,9361
lag_slice_tall_1152,cell_area_um2,2698.09
lag_slice_tall_1152,core_area_um2,8715.11
lag_slice_tall_1152,die_area_um2,8715.11
lag_slice_tall_1152,excepted_endpoints,0
lag_slice_tall_1152,exceptions,2
lag_slice_tall_1152,hold_slack_ns,0.009305
lag_slice_tall_1152,period_ns,0.868
lag_slice_tall_1152,power_mw,17.0852
lag_slice_tall_1152,setup_slack_ns,0.044912
lag_slice_tall_1152,synth_cells,16209
lag_slice_tall_1152,timed_endpoints,12666
lag_slice_tall_1152,wire_length_um,104801
