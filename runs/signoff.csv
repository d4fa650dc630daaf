name,figure,value
pgu,bench_cycles_per_tuple,10
pgu,cell_area_um2,20311.6
pgu,core_area_um2,69984
pgu,die_area_um2,73026
pgu,excepted_endpoints,0
pgu,exceptions,2
pgu,hold_slack_ns,0.004614
pgu,period_ns,0.709
pgu,power_mw,119.237
pgu,setup_slack_ns,0.029702
pgu,synth_cells,108031
pgu,timed_endpoints,104564
pgu,wire_length_um,1.53786e+06
