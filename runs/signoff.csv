name,figure,value
mser,bench_tile_cycles,5697
mser,cell_area_um2,537607
mser,core_area_um2,5.86801e+06
mser,die_area_um2,5.9755e+06
mser,excepted_endpoints,2776
mser,exceptions,16
mser,hold_slack_ns,0.069938
mser,max_delays_ns,12.8
mser,period_ns,12.82
mser,power_mw,141.849
mser,setup_slack_ns,-0.221604
mser,synth_cells,56335
mser,timed_endpoints,30385
mser,wire_length_um,3.18629e+06
