name,figure,value
mser,bench_tile_cycles,5697
mser,cell_area_um2,551305
mser,core_area_um2,5.86801e+06
mser,die_area_um2,5.9755e+06
mser,excepted_endpoints,2772
mser,exceptions,16
mser,hold_slack_ns,0.095542
mser,max_delays_ns,12.8
mser,period_ns,12.82
mser,power_mw,142.89
mser,setup_slack_ns,0.157698
mser,synth_cells,56335
mser,timed_endpoints,30383
mser,wire_length_um,3.3872e+06
mser_eco1,bench_tile_cycles,5697
mser_eco1,cell_area_um2,551498
mser_eco1,core_area_um2,5.86801e+06
mser_eco1,die_area_um2,5.9755e+06
mser_eco1,eco_cells,15
mser_eco1,excepted_endpoints,2858
mser_eco1,exceptions,16
mser_eco1,hold_slack_ns,0.095895
mser_eco1,max_delays_ns,12.8
mser_eco1,period_ns,12.82
mser_eco1,power_mw,142.907
mser_eco1,setup_slack_ns,0.153161
mser_eco1,synth_cells,56563
mser_eco1,timed_endpoints,30398
mser_eco1,wire_length_um,3.39028e+06
mser_revb,bench_tile_cycles,5697
mser_revb,cell_area_um2,552251
mser_revb,core_area_um2,5.86801e+06
mser_revb,die_area_um2,5.9755e+06
mser_revb,eco_cells,147
mser_revb,excepted_endpoints,2780
mser_revb,exceptions,16
mser_revb,hold_slack_ns,0.096001
mser_revb,max_delays_ns,12.8
mser_revb,period_ns,12.82
mser_revb,power_mw,142.937
mser_revb,setup_slack_ns,0.065349
mser_revb,synth_cells,55625
mser_revb,timed_endpoints,30403
mser_revb,wire_length_um,3.39692e+06
mser_revb_eco1,bench_tile_cycles,5697
mser_revb_eco1,cell_area_um2,552427
mser_revb_eco1,core_area_um2,5.86801e+06
mser_revb_eco1,die_area_um2,5.9755e+06
mser_revb_eco1,eco_cells,15
mser_revb_eco1,excepted_endpoints,2866
mser_revb_eco1,exceptions,16
mser_revb_eco1,hold_slack_ns,0.096015
mser_revb_eco1,max_delays_ns,12.8
mser_revb_eco1,period_ns,12.82
mser_revb_eco1,power_mw,142.954
mser_revb_eco1,setup_slack_ns,0.064526
mser_revb_eco1,synth_cells,55801
mser_revb_eco1,timed_endpoints,30418
mser_revb_eco1,wire_length_um,3.4e+06
