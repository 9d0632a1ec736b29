name,figure,value
klodzko-base,bench_cycles_per_pixel,63
klodzko-base,bench_engines,1
klodzko-base,bench_idle_end_ns,2.38037e+06
klodzko-base,bench_idle_start_ns,2.37037e+06
klodzko-base,cell_area_um2,2.22425e+06
klodzko-base,core_area_um2,5.71928e+06
klodzko-base,die_area_um2,5.75627e+06
klodzko-base,engine_cycles_per_pixel,63
klodzko-base,excepted_endpoints,29045
klodzko-base,exceptions,20
klodzko-base,hold_slack_ns,0.059202
klodzko-base,max_delays_ns,52.495
klodzko-base,multicycles,3
klodzko-base,period_ns,8.33
klodzko-base,power_mw,55.8117
klodzko-base,setup_slack_ns,-0.898702
klodzko-base,synth_cells,109198
klodzko-base,timed_endpoints,67424
klodzko-base,wire_length_um,7.7252e+06
