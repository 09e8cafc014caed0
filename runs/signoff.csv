name,figure,value
sonora,bench_set_cycles,48
sonora,cell_area_um2,744220
sonora,core_area_um2,2.33701e+06
sonora,die_area_um2,2.40527e+06
sonora,excepted_endpoints,23316
sonora,exceptions,61
sonora,hold_slack_ns,0.050689
sonora,max_delays_ns,398.662
sonora,period_ns,6.944
sonora,power_mw,33.3108
sonora,setup_slack_ns,0.221106
sonora,synth_cells,28878
sonora,timed_endpoints,59581
sonora,wire_length_um,1.95682e+06
sonora_change,bench_set_cycles,48
sonora_change,cell_area_um2,767894
sonora_change,core_area_um2,2.33701e+06
sonora_change,die_area_um2,2.40527e+06
sonora_change,excepted_endpoints,23238
sonora_change,exceptions,61
sonora_change,hold_slack_ns,0.0505
sonora_change,max_delays_ns,398.662
sonora_change,period_ns,6.944
sonora_change,power_mw,43.9496
sonora_change,setup_slack_ns,0.077667
sonora_change,synth_cells,30623
sonora_change,timed_endpoints,59510
sonora_change,wire_length_um,1.98255e+06
