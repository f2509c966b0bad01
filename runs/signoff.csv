name,figure,value
cabourg_et,bench_cycles_per_sample,3.2
cabourg_et,bench_fifo_high_water,2
cabourg_et,bench_result_latency_cycles,24716
cabourg_et,cell_area_um2,2.30732e+06
cabourg_et,core_area_um2,5.86221e+06
cabourg_et,die_area_um2,6.16125e+06
cabourg_et,excepted_endpoints,2816
cabourg_et,exceptions,37
cabourg_et,hold_slack_ns,0.107968
cabourg_et,max_delays_ns,56.8125
cabourg_et,period_ns,7.8125
cabourg_et,power_mw,18.2851
cabourg_et,setup_slack_ns,0.327067
cabourg_et,synth_cells,112593
cabourg_et,timed_endpoints,111841
cabourg_et,wire_length_um,7.98852e+06
