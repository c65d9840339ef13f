name,figure,value
chem,bench_cycles_per_vector,8
chem,cell_area_um2,7071.02
chem,core_area_um2,24161.3
chem,die_area_um2,24837.4
chem,excepted_endpoints,1340
chem,exceptions,52
chem,hold_slack_ns,0.012955
chem,max_delays_ns,3.0345
chem,period_ns,1
chem,power_mw,70.5949
chem,setup_slack_ns,0.023461
chem,synth_cells,38342
chem,timed_endpoints,55621
chem,wire_length_um,247725
