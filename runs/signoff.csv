name,figure,value
cabourg_et,bench_cycles_per_sample,3.2
cabourg_et,bench_fifo_high_water,2
cabourg_et,bench_result_latency_cycles,24716
cabourg_et,cell_area_um2,2.23608e+06
cabourg_et,core_area_um2,5.85178e+06
cabourg_et,die_area_um2,6.15059e+06
cabourg_et,excepted_endpoints,2824
cabourg_et,exceptions,37
cabourg_et,hold_slack_ns,0.091961
cabourg_et,max_delays_ns,56.8125
cabourg_et,period_ns,7.8125
cabourg_et,power_mw,17.2288
cabourg_et,setup_slack_ns,0.156351
cabourg_et,synth_cells,111784
cabourg_et,timed_endpoints,112016
cabourg_et,wire_length_um,7.99649e+06
