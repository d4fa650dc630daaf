name,figure,value
pgu,bench_cycles_per_tuple,10
pgu,cell_area_um2,19593.5
pgu,core_area_um2,69727.4
pgu,die_area_um2,72811.4
pgu,excepted_endpoints,0
pgu,exceptions,2
pgu,hold_slack_ns,0.007483
pgu,period_ns,0.666
pgu,power_mw,101.977
pgu,setup_slack_ns,0.006295
pgu,synth_cells,104404
pgu,timed_endpoints,100716
pgu,wire_length_um,1.28198e+06
pgu_deep,bench_cycles_per_tuple,10
pgu_deep,cell_area_um2,18580
pgu_deep,core_area_um2,45757.2
pgu_deep,die_area_um2,47862.8
pgu_deep,excepted_endpoints,0
pgu_deep,exceptions,2
pgu_deep,hold_slack_ns,0.005347
pgu_deep,period_ns,0.666
pgu_deep,setup_slack_ns,0.021372
pgu_deep,synth_cells,102694
pgu_deep,timed_endpoints,94528
pgu_deep,wire_length_um,888454
