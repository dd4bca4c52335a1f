name,figure,value
flambeau_chip,bench_active_end_ns,4.34039e+06
flambeau_chip,bench_active_start_ns,3.24714e+06
flambeau_chip,bench_core_clocks_per_pixel,2
flambeau_chip,bench_curve_build_lines,2.61
flambeau_chip,bench_grid_build_lines,5.55
flambeau_chip,bench_latency_pix_clocks,1686
flambeau_chip,bench_latency_spread_pix_clocks,0
flambeau_chip,cell_area_um2,217.728
flambeau_chip,core_area_um2,4.2568e+06
flambeau_chip,die_area_um2,7.6176e+06
flambeau_chip,excepted_endpoints,30
flambeau_chip,exceptions,16
flambeau_chip,hold_slack_ns,0.583253
flambeau_chip,max_delays_ns,24.89
flambeau_chip,period_ns,9.434
flambeau_chip,power_mw,64.4672
flambeau_chip,setup_slack_ns,0.955058
flambeau_chip,synth_cells,40
flambeau_chip,timed_endpoints,112
flambeau_chip,wire_length_um,25422.4
flambeau_chip_eco,bench_active_end_ns,4.34039e+06
flambeau_chip_eco,bench_active_start_ns,3.24714e+06
flambeau_chip_eco,bench_core_clocks_per_pixel,2
flambeau_chip_eco,bench_curve_build_lines,2.61
flambeau_chip_eco,bench_grid_build_lines,5.55
flambeau_chip_eco,bench_latency_pix_clocks,1686
flambeau_chip_eco,bench_latency_spread_pix_clocks,0
flambeau_chip_eco,cell_area_um2,217.728
flambeau_chip_eco,core_area_um2,4.2568e+06
flambeau_chip_eco,die_area_um2,7.6176e+06
flambeau_chip_eco,excepted_endpoints,30
flambeau_chip_eco,exceptions,16
flambeau_chip_eco,hold_slack_ns,0.582713
flambeau_chip_eco,max_delays_ns,24.89
flambeau_chip_eco,period_ns,9.434
flambeau_chip_eco,power_mw,64.8144
flambeau_chip_eco,setup_slack_ns,0.955218
flambeau_chip_eco,synth_cells,40
flambeau_chip_eco,timed_endpoints,112
flambeau_chip_eco,wire_length_um,25422.4
flambeau_core,bench_active_end_ns,4.34039e+06
flambeau_core,bench_active_start_ns,3.24714e+06
flambeau_core,bench_core_clocks_per_pixel,2
flambeau_core,bench_curve_build_lines,2.61
flambeau_core,bench_grid_build_lines,5.55
flambeau_core,bench_latency_pix_clocks,1686
flambeau_core,bench_latency_spread_pix_clocks,0
flambeau_core,cell_area_um2,793314
flambeau_core,core_area_um2,3.74562e+06
flambeau_core,die_area_um2,3.98338e+06
flambeau_core,excepted_endpoints,24844
flambeau_core,exceptions,28
flambeau_core,hold_slack_ns,0.068392
flambeau_core,max_delays_ns,29.636
flambeau_core,period_ns,9.434
flambeau_core,power_mw,41.128
flambeau_core,setup_slack_ns,0.265835
flambeau_core,synth_cells,38511
flambeau_core,timed_endpoints,74299
flambeau_core,wire_length_um,2.11552e+06
flambeau_core_eco,bench_active_end_ns,4.34039e+06
flambeau_core_eco,bench_active_start_ns,3.24714e+06
flambeau_core_eco,bench_core_clocks_per_pixel,2
flambeau_core_eco,bench_curve_build_lines,2.61
flambeau_core_eco,bench_grid_build_lines,5.55
flambeau_core_eco,bench_latency_pix_clocks,1686
flambeau_core_eco,bench_latency_spread_pix_clocks,0
flambeau_core_eco,cell_area_um2,795398
flambeau_core_eco,core_area_um2,3.74562e+06
flambeau_core_eco,die_area_um2,3.98338e+06
flambeau_core_eco,excepted_endpoints,24844
flambeau_core_eco,exceptions,28
flambeau_core_eco,hold_slack_ns,0.068413
flambeau_core_eco,max_delays_ns,29.636
flambeau_core_eco,period_ns,9.434
flambeau_core_eco,power_mw,41.3561
flambeau_core_eco,setup_slack_ns,0.266013
flambeau_core_eco,synth_cells,38552
flambeau_core_eco,timed_endpoints,74299
flambeau_core_eco,wire_length_um,2.14869e+06
