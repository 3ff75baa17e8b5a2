name,figure,value
cre,bench_halfrate_pixels_per_lane_cycle,0.5111
cre,bench_pixels_per_lane_cycle,1
cre,bench_tile_latency_cycles,246
cre,cell_area_um2,12720.8
cre,core_area_um2,37353.4
cre,die_area_um2,39077.8
cre,excepted_endpoints,0
cre,exceptions,2
cre,hold_slack_ns,0.00992
cre,period_ns,1
cre,power_mw,132.662
cre,setup_slack_ns,0.063125
cre,synth_cells,71418
cre,timed_endpoints,54688
cre,wire_length_um,875768
cre_eco,bench_halfrate_pixels_per_lane_cycle,0.5111
cre_eco,bench_pixels_per_lane_cycle,1
cre_eco,bench_tile_latency_cycles,246
cre_eco,cell_area_um2,12724.9
cre_eco,core_area_um2,37353.4
cre_eco,die_area_um2,39077.8
cre_eco,excepted_endpoints,0
cre_eco,exceptions,2
cre_eco,hold_slack_ns,0.00992
cre_eco,period_ns,0.952
cre_eco,power_mw,136.961
cre_eco,setup_slack_ns,0.035903
cre_eco,synth_cells,71418
cre_eco,timed_endpoints,54688
cre_eco,wire_length_um,875817
cre_eco_metal,bench_halfrate_pixels_per_lane_cycle,0.5111
cre_eco_metal,bench_pixels_per_lane_cycle,1
cre_eco_metal,bench_tile_latency_cycles,246
cre_eco_metal,cell_area_um2,12859.8
cre_eco_metal,core_area_um2,37353.4
cre_eco_metal,die_area_um2,39077.8
cre_eco_metal,excepted_endpoints,0
cre_eco_metal,exceptions,2
cre_eco_metal,hold_slack_ns,0.009962
cre_eco_metal,period_ns,0.952
cre_eco_metal,power_mw,137.109
cre_eco_metal,setup_slack_ns,0.03565
cre_eco_metal,synth_cells,72264
cre_eco_metal,timed_endpoints,54828
cre_eco_metal,wire_length_um,892372
cre_eco_peak,bench_halfrate_pixels_per_lane_cycle,0.5111
cre_eco_peak,bench_pixels_per_lane_cycle,1
cre_eco_peak,bench_tile_latency_cycles,246
cre_eco_peak,cell_area_um2,12761.9
cre_eco_peak,core_area_um2,37353.4
cre_eco_peak,die_area_um2,39077.8
cre_eco_peak,excepted_endpoints,0
cre_eco_peak,exceptions,2
cre_eco_peak,hold_slack_ns,0.00992
cre_eco_peak,period_ns,0.952
cre_eco_peak,power_mw,137.106
cre_eco_peak,setup_slack_ns,0.035584
cre_eco_peak,synth_cells,71780
cre_eco_peak,timed_endpoints,54828
cre_eco_peak,wire_length_um,891433
cre_eco_spare,bench_halfrate_pixels_per_lane_cycle,0.5111
cre_eco_spare,bench_pixels_per_lane_cycle,1
cre_eco_spare,bench_tile_latency_cycles,246
cre_eco_spare,cell_area_um2,12859.8
cre_eco_spare,core_area_um2,37353.4
cre_eco_spare,die_area_um2,39077.8
cre_eco_spare,excepted_endpoints,0
cre_eco_spare,exceptions,2
cre_eco_spare,hold_slack_ns,0.009919
cre_eco_spare,period_ns,0.952
cre_eco_spare,power_mw,137.108
cre_eco_spare,setup_slack_ns,0.035583
cre_eco_spare,synth_cells,71780
cre_eco_spare,timed_endpoints,54828
cre_eco_spare,wire_length_um,892151
cre_fast,bench_halfrate_pixels_per_lane_cycle,0.5111
cre_fast,bench_pixels_per_lane_cycle,1
cre_fast,bench_tile_latency_cycles,246
cre_fast,cell_area_um2,12763.2
cre_fast,core_area_um2,37353.4
cre_fast,die_area_um2,39077.8
cre_fast,excepted_endpoints,0
cre_fast,exceptions,2
cre_fast,hold_slack_ns,0.00992
cre_fast,period_ns,0.909
cre_fast,power_mw,141.256
cre_fast,setup_slack_ns,0.013679
cre_fast,synth_cells,71780
cre_fast,timed_endpoints,54828
cre_fast,wire_length_um,891459
cre_metal,bench_halfrate_pixels_per_lane_cycle,0.5111
cre_metal,bench_pixels_per_lane_cycle,1
cre_metal,bench_tile_latency_cycles,246
cre_metal,cell_area_um2,12858.7
cre_metal,core_area_um2,37353.4
cre_metal,die_area_um2,39077.8
cre_metal,excepted_endpoints,0
cre_metal,exceptions,2
cre_metal,hold_slack_ns,0.009926
cre_metal,period_ns,1
cre_metal,power_mw,132.805
cre_metal,setup_slack_ns,0.061964
cre_metal,synth_cells,72264
cre_metal,timed_endpoints,54828
cre_metal,wire_length_um,892365
cre_one_lane,bench_halfrate_pixels_per_lane_cycle,0.5111
cre_one_lane,bench_pixels_per_lane_cycle,1
cre_one_lane,bench_tile_latency_cycles,246
cre_one_lane,cell_area_um2,10423.1
cre_one_lane,core_area_um2,34356.8
cre_one_lane,die_area_um2,36011.5
cre_one_lane,excepted_endpoints,0
cre_one_lane,exceptions,2
cre_one_lane,hold_slack_ns,0.009798
cre_one_lane,period_ns,0.952
cre_one_lane,power_mw,125.093
cre_one_lane,setup_slack_ns,0.038515
cre_one_lane,synth_cells,59493
cre_one_lane,timed_endpoints,47234
cre_one_lane,wire_length_um,665291
cre_peak,bench_halfrate_pixels_per_lane_cycle,0.5111
cre_peak,bench_pixels_per_lane_cycle,1
cre_peak,bench_tile_latency_cycles,246
cre_peak,cell_area_um2,12760.7
cre_peak,core_area_um2,37353.4
cre_peak,die_area_um2,39077.8
cre_peak,excepted_endpoints,0
cre_peak,exceptions,2
cre_peak,hold_slack_ns,0.00992
cre_peak,period_ns,1
cre_peak,power_mw,132.802
cre_peak,setup_slack_ns,0.06192
cre_peak,synth_cells,71780
cre_peak,timed_endpoints,54828
cre_peak,wire_length_um,891432
cre_power,bench_halfrate_pixels_per_lane_cycle,0.5111
cre_power,bench_pixels_per_lane_cycle,1
cre_power,bench_tile_latency_cycles,246
cre_power,cell_area_um2,13312.1
cre_power,core_area_um2,37353.4
cre_power,die_area_um2,39077.8
cre_power,excepted_endpoints,0
cre_power,exceptions,2
cre_power,hold_slack_ns,0.010015
cre_power,period_ns,0.952
cre_power,power_mw,94.2929
cre_power,setup_slack_ns,0.01997
cre_power,synth_cells,72268
cre_power,timed_endpoints,55316
cre_power,wire_length_um,901731
cre_power_base,bench_halfrate_pixels_per_lane_cycle,0.5111
cre_power_base,bench_pixels_per_lane_cycle,1
cre_power_base,bench_tile_latency_cycles,246
cre_power_base,cell_area_um2,13312.1
cre_power_base,core_area_um2,37353.4
cre_power_base,die_area_um2,39077.8
cre_power_base,excepted_endpoints,0
cre_power_base,exceptions,2
cre_power_base,hold_slack_ns,0.010015
cre_power_base,period_ns,1
cre_power_base,power_mw,92.0443
cre_power_base,setup_slack_ns,0.06797
cre_power_base,synth_cells,72268
cre_power_base,timed_endpoints,55316
cre_power_base,wire_length_um,901731
cre_spare,bench_halfrate_pixels_per_lane_cycle,0.5111
cre_spare,bench_pixels_per_lane_cycle,1
cre_spare,bench_tile_latency_cycles,246
cre_spare,cell_area_um2,12858.7
cre_spare,core_area_um2,37353.4
cre_spare,die_area_um2,39077.8
cre_spare,excepted_endpoints,0
cre_spare,exceptions,2
cre_spare,hold_slack_ns,0.009919
cre_spare,period_ns,1
cre_spare,power_mw,132.804
cre_spare,setup_slack_ns,0.062718
cre_spare,synth_cells,71780
cre_spare,timed_endpoints,54828
cre_spare,wire_length_um,892152
