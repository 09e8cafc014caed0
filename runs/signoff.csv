name,figure,value
sonora,bench_set_cycles,48
sonora,cell_area_um2,756697
sonora,core_area_um2,2.33701e+06
sonora,die_area_um2,2.40527e+06
sonora,excepted_endpoints,23702
sonora,exceptions,61
sonora,hold_slack_ns,0.048293
sonora,max_delays_ns,398.662
sonora,period_ns,6.944
sonora,power_mw,33.8894
sonora,setup_slack_ns,0.721104
sonora,synth_cells,29481
sonora,timed_endpoints,60430
sonora,wire_length_um,1.97894e+06
sonora_160,bench_set_cycles,48
sonora_160,cell_area_um2,756697
sonora_160,core_area_um2,2.33701e+06
sonora_160,die_area_um2,2.40527e+06
sonora_160,excepted_endpoints,23702
sonora_160,exceptions,61
sonora_160,hold_slack_ns,0.048293
sonora_160,max_delays_ns,382
sonora_160,period_ns,6.25
sonora_160,power_mw,37.5534
sonora_160,setup_slack_ns,0.047105
sonora_160,synth_cells,29481
sonora_160,timed_endpoints,60430
sonora_160,wire_length_um,1.97894e+06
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
