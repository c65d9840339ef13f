name,figure,value
chem,bench_cycles_per_vector,8
chem,cell_area_um2,6931.26
chem,core_area_um2,24161.3
chem,die_area_um2,24837.4
chem,excepted_endpoints,6214
chem,exceptions,38
chem,hold_slack_ns,0.012845
chem,max_delays_ns,3.0345
chem,period_ns,1
chem,power_mw,71.1453
chem,setup_slack_ns,0.02218
chem,synth_cells,37342
chem,timed_endpoints,55544
chem,wire_length_um,247312
