name,figure,value
pgu,bench_cycles_per_tuple,10
pgu,cell_area_um2,20130.8
pgu,core_area_um2,69984
pgu,die_area_um2,73026
pgu,excepted_endpoints,0
pgu,exceptions,2
pgu,hold_slack_ns,0.007196
pgu,period_ns,0.709
pgu,power_mw,118.042
pgu,setup_slack_ns,0.023678
pgu,synth_cells,108031
pgu,timed_endpoints,104564
pgu,wire_length_um,1.51644e+06
