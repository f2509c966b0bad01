name,figure,value
cabourg_et,bench_cycles_per_sample,3.2
cabourg_et,bench_fifo_high_water,1
cabourg_et,bench_result_latency_cycles,24244
cabourg_et,cell_area_um2,2.20926e+06
cabourg_et,core_area_um2,6.00825e+06
cabourg_et,die_area_um2,6.31048e+06
cabourg_et,excepted_endpoints,2784
cabourg_et,exceptions,37
cabourg_et,hold_slack_ns,0.087055
cabourg_et,max_delays_ns,56.8125
cabourg_et,period_ns,7.8125
cabourg_et,power_mw,15.9789
cabourg_et,setup_slack_ns,-0.113802
cabourg_et,synth_cells,111204
cabourg_et,timed_endpoints,110557
cabourg_et,wire_length_um,7.27246e+06
