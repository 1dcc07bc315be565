name,figure,value
mser,bench_tile_cycles,5697
mser,cell_area_um2,580714
mser,core_area_um2,5.86801e+06
mser,die_area_um2,5.9755e+06
mser,excepted_endpoints,2866
mser,exceptions,16
mser,hold_slack_ns,0.034044
mser,max_delays_ns,12.8
mser,period_ns,12.82
mser,power_mw,142.569
mser,setup_slack_ns,0.156653
mser,synth_cells,57810
mser,timed_endpoints,32513
mser,wire_length_um,3.59469e+06
mser_revb,bench_tile_cycles,5697
mser_revb,cell_area_um2,581922
mser_revb,core_area_um2,5.86801e+06
mser_revb,die_area_um2,5.9755e+06
mser_revb,eco_cells,118
mser_revb,excepted_endpoints,2874
mser_revb,exceptions,16
mser_revb,hold_slack_ns,0.034002
mser_revb,max_delays_ns,12.8
mser_revb,period_ns,12.82
mser_revb,power_mw,142.631
mser_revb,setup_slack_ns,0.144221
mser_revb,synth_cells,58239
mser_revb,timed_endpoints,32533
mser_revb,wire_length_um,3.61714e+06
