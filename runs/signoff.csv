name,figure,value
sonora,bench_set_cycles,48
sonora,cell_area_um2,781604
sonora,core_area_um2,2.33701e+06
sonora,die_area_um2,2.40527e+06
sonora,excepted_endpoints,23186
sonora,exceptions,61
sonora,hold_slack_ns,0.034148
sonora,max_delays_ns,398.662
sonora,period_ns,6.944
sonora,power_mw,52.164
sonora,setup_slack_ns,0.035543
sonora,synth_cells,30615
sonora,timed_endpoints,59473
sonora,wire_length_um,1.97363e+06
