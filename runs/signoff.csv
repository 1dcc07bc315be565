name,figure,value
mser,bench_tile_cycles,5697
mser,cell_area_um2,540684
mser,core_area_um2,5.98834e+06
mser,die_area_um2,6.09692e+06
mser,excepted_endpoints,2778
mser,exceptions,16
mser,hold_slack_ns,0.016008
mser,max_delays_ns,12.8
mser,period_ns,12.82
mser,power_mw,141.5
mser,setup_slack_ns,-0.660469
mser,synth_cells,56335
mser,timed_endpoints,30386
mser,wire_length_um,3.23668e+06
