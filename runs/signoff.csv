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
flambeau_chip,exceptions,18
flambeau_chip,hold_slack_ns,0.509902
flambeau_chip,max_delays_ns,24.89
flambeau_chip,period_ns,9.434
flambeau_chip,power_mw,66.112
flambeau_chip,setup_slack_ns,0.750557
flambeau_chip,synth_cells,40
flambeau_chip,timed_endpoints,110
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
flambeau_chip_eco,exceptions,18
flambeau_chip_eco,hold_slack_ns,0.512522
flambeau_chip_eco,max_delays_ns,24.89
flambeau_chip_eco,period_ns,9.434
flambeau_chip_eco,power_mw,66.4715
flambeau_chip_eco,setup_slack_ns,0.755767
flambeau_chip_eco,synth_cells,40
flambeau_chip_eco,timed_endpoints,110
flambeau_chip_eco,wire_length_um,25422.4
flambeau_core,bench_active_end_ns,4.34039e+06
flambeau_core,bench_active_start_ns,3.24714e+06
flambeau_core,bench_core_clocks_per_pixel,2
flambeau_core,bench_curve_build_lines,2.61
flambeau_core,bench_grid_build_lines,5.55
flambeau_core,bench_latency_pix_clocks,1686
flambeau_core,bench_latency_spread_pix_clocks,0
flambeau_core,cell_area_um2,754117
flambeau_core,core_area_um2,3.74562e+06
flambeau_core,die_area_um2,3.98338e+06
flambeau_core,excepted_endpoints,25550
flambeau_core,exceptions,30
flambeau_core,hold_slack_ns,0.062356
flambeau_core,max_delays_ns,29.636
flambeau_core,period_ns,9.434
flambeau_core,power_mw,42.7822
flambeau_core,setup_slack_ns,0.989729
flambeau_core,synth_cells,37882
flambeau_core,timed_endpoints,57475
flambeau_core,wire_length_um,2.08573e+06
flambeau_core_eco,bench_active_end_ns,4.34039e+06
flambeau_core_eco,bench_active_start_ns,3.24714e+06
flambeau_core_eco,bench_core_clocks_per_pixel,2
flambeau_core_eco,bench_curve_build_lines,2.61
flambeau_core_eco,bench_grid_build_lines,5.55
flambeau_core_eco,bench_latency_pix_clocks,1686
flambeau_core_eco,bench_latency_spread_pix_clocks,0
flambeau_core_eco,cell_area_um2,756801
flambeau_core_eco,core_area_um2,3.74562e+06
flambeau_core_eco,die_area_um2,3.98338e+06
flambeau_core_eco,excepted_endpoints,25550
flambeau_core_eco,exceptions,30
flambeau_core_eco,hold_slack_ns,0.057066
flambeau_core_eco,max_delays_ns,29.636
flambeau_core_eco,period_ns,9.434
flambeau_core_eco,power_mw,43.0227
flambeau_core_eco,setup_slack_ns,0.995264
flambeau_core_eco,synth_cells,37877
flambeau_core_eco,timed_endpoints,57475
flambeau_core_eco,wire_length_um,2.13525e+06
