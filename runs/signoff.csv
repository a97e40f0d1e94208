name,figure,value
fme,bench_region_cycles,320
fme,cell_area_um2,14771.6
fme,core_area_um2,38323.2
fme,die_area_um2,40422.8
fme,excepted_endpoints,14931
fme,exceptions,9
fme,hold_slack_ns,0.002168
fme,max_delays_ns,0.943
fme,period_ns,0.943
fme,power_mw,223.147
fme,setup_slack_ns,0.01616
fme,synth_cells,91861
fme,timed_endpoints,76819
fme,wire_length_um,557402
