name,figure,value
sonora,bench_set_cycles,48
sonora,cell_area_um2,767894
sonora,core_area_um2,2.33701e+06
sonora,die_area_um2,2.40527e+06
sonora,excepted_endpoints,23234
sonora,exceptions,61
sonora,hold_slack_ns,0.0505
sonora,max_delays_ns,398.662
sonora,period_ns,6.944
sonora,power_mw,43.9421
sonora,setup_slack_ns,0.077667
sonora,synth_cells,30611
sonora,timed_endpoints,59500
sonora,wire_length_um,1.98178e+06
