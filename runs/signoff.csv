name,figure,value
pgu,bench_cycles_per_tuple,10
pgu,cell_area_um2,20148.5
pgu,core_area_um2,69727.4
pgu,die_area_um2,72811.4
pgu,excepted_endpoints,0
pgu,exceptions,2
pgu,hold_slack_ns,0.006746
pgu,period_ns,0.709
pgu,power_mw,97.9489
pgu,setup_slack_ns,0.034957
pgu,synth_cells,107372
pgu,timed_endpoints,100712
pgu,wire_length_um,1.29334e+06
