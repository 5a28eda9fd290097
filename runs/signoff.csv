name,figure,value
fundao_caf,bench_search_cycles,9361
fundao_caf,cell_area_um2,2968.25
fundao_caf,core_area_um2,46337.3
fundao_caf,die_area_um2,85505.4
fundao_caf,excepted_endpoints,228
fundao_caf,exceptions,15
fundao_caf,hold_slack_ns,0.012076
fundao_caf,max_delays_ns,10.9766
fundao_caf,period_ns,0.976562
fundao_caf,power_mw,136.134
fundao_caf,setup_slack_ns,0.140544
fundao_caf,synth_cells,16074
fundao_caf,timed_endpoints,16874
fundao_caf,wire_length_um,228472
fundao_caf_1152,bench_search_cycles,9361
fundao_caf_1152,cell_area_um2,2968.25
fundao_caf_1152,core_area_um2,46337.3
fundao_caf_1152,die_area_um2,85505.4
fundao_caf_1152,excepted_endpoints,228
fundao_caf_1152,exceptions,15
fundao_caf_1152,hold_slack_ns,0.012076
fundao_caf_1152,max_delays_ns,10.868
fundao_caf_1152,period_ns,0.868
fundao_caf_1152,power_mw,144.351
fundao_caf_1152,setup_slack_ns,0.031982
fundao_caf_1152,synth_cells,16074
fundao_caf_1152,timed_endpoints,16874
fundao_caf_1152,wire_length_um,228472
fundao_caf_square,bench_search_cycles,9361
fundao_caf_square,cell_area_um2,2943.56
fundao_caf_square,core_area_um2,47051.6
fundao_caf_square,die_area_um2,87715.4
fundao_caf_square,excepted_endpoints,228
fundao_caf_square,exceptions,15
fundao_caf_square,hold_slack_ns,0.007488
fundao_caf_square,max_delays_ns,10.9766
fundao_caf_square,period_ns,0.976562
fundao_caf_square,power_mw,132.527
fundao_caf_square,setup_slack_ns,0.159755
fundao_caf_square,synth_cells,16074
fundao_caf_square,timed_endpoints,16862
fundao_caf_square,wire_length_um,208114
fundao_caf_square_1152,bench_search_cycles,9361
fundao_caf_square_1152,cell_area_um2,2943.56
fundao_caf_square_1152,core_area_um2,47051.6
fundao_caf_square_1152,die_area_um2,87715.4
fundao_caf_square_1152,excepted_endpoints,228
fundao_caf_square_1152,exceptions,15
fundao_caf_square_1152,hold_slack_ns,0.007488
fundao_caf_square_1152,max_delays_ns,10.868
fundao_caf_square_1152,period_ns,0.868
fundao_caf_square_1152,power_mw,140.335
fundao_caf_square_1152,setup_slack_ns,0.051192
fundao_caf_square_1152,synth_cells,16074
fundao_caf_square_1152,timed_endpoints,16862
fundao_caf_square_1152,wire_length_um,208114
lag_slice,bench_search_cycles,9361
lag_slice,cell_area_um2,2718.85
lag_slice,core_area_um2,8715.92
lag_slice,die_area_um2,8715.92
lag_slice,excepted_endpoints,0
lag_slice,exceptions,2
lag_slice,hold_slack_ns,0.009323
lag_slice,period_ns,0.976562
lag_slice,power_mw,16.4877
lag_slice,setup_slack_ns,0.094709
lag_slice,synth_cells,16209
lag_slice,timed_endpoints,12670
lag_slice,wire_length_um,117326
lag_slice_1152,bench_search_cycles,9361
lag_slice_1152,cell_area_um2,2718.85
lag_slice_1152,core_area_um2,8715.92
lag_slice_1152,die_area_um2,8715.92
lag_slice_1152,excepted_endpoints,0
lag_slice_1152,exceptions,2
lag_slice_1152,hold_slack_ns,0.009323
lag_slice_1152,period_ns,0.868
lag_slice_1152,power_mw,17.4516
lag_slice_1152,setup_slack_ns,0.036147
lag_slice_1152,synth_cells,16209
lag_slice_1152,timed_endpoints,12670
lag_slice_1152,wire_length_um,117326
lag_slice_tall,bench_search_cycles,9361
lag_slice_tall,cell_area_um2,2691.51
lag_slice_tall,core_area_um2,8715.11
lag_slice_tall,die_area_um2,8715.11
lag_slice_tall,excepted_endpoints,0
lag_slice_tall,exceptions,2
lag_slice_tall,hold_slack_ns,0.009517
lag_slice_tall,period_ns,0.976562
lag_slice_tall,power_mw,16.0444
lag_slice_tall,setup_slack_ns,0.12596
lag_slice_tall,synth_cells,16209
lag_slice_tall,timed_endpoints,12666
lag_slice_tall,wire_length_um,104797
lag_slice_tall_1152,bench_search_cycles,9361
lag_slice_tall_1152,cell_area_um2,2691.51
lag_slice_tall_1152,core_area_um2,8715.11
lag_slice_tall_1152,die_area_um2,8715.11
lag_slice_tall_1152,excepted_endpoints,0
lag_slice_tall_1152,exceptions,2
lag_slice_tall_1152,hold_slack_ns,0.009517
lag_slice_tall_1152,period_ns,0.868
lag_slice_tall_1152,power_mw,16.958
lag_slice_tall_1152,setup_slack_ns,0.03823
lag_slice_tall_1152,synth_cells,16209
lag_slice_tall_1152,timed_endpoints,12666
lag_slice_tall_1152,wire_length_um,104797
