name,figure,value
gienah_efc,bench_drain_cycles,1073
gienah_efc,cell_area_um2,1.37713e+06
gienah_efc,core_area_um2,3.75378e+06
gienah_efc,die_area_um2,3.85979e+06
gienah_efc,excepted_endpoints,1354
gienah_efc,exceptions,26
gienah_efc,hold_slack_ns,0.060066
gienah_efc,max_delays_ns,7.142
gienah_efc,period_ns,7.142
gienah_efc,power_mw,34.3113
gienah_efc,setup_slack_ns,0.266752
gienah_efc,synth_cells,49909
gienah_efc,timed_endpoints,80945
gienah_efc,wire_length_um,3.76531e+06
