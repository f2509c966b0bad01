name,figure,value
cabourg_et,bench_cycles_per_sample,3.2
cabourg_et,bench_fifo_high_water,1
cabourg_et,bench_result_latency_cycles,24716
cabourg_et,cell_area_um2,2.24089e+06
cabourg_et,core_area_um2,5.83092e+06
cabourg_et,die_area_um2,6.12927e+06
cabourg_et,excepted_endpoints,2796
cabourg_et,exceptions,37
cabourg_et,hold_slack_ns,0.055894
cabourg_et,max_delays_ns,56.8125
cabourg_et,period_ns,7.8125
cabourg_et,power_mw,17.0852
cabourg_et,setup_slack_ns,0.402024
cabourg_et,synth_cells,111270
cabourg_et,timed_endpoints,111253
cabourg_et,wire_length_um,7.50816e+06
