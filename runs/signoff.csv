name,figure,value
chem,bench_cycles_per_vector,8
chem,cell_area_um2,7152.6
chem,core_area_um2,24161.3
chem,die_area_um2,24837.4
chem,excepted_endpoints,1388
chem,exceptions,54
chem,hold_slack_ns,0.012956
chem,max_delays_ns,3.0345
chem,period_ns,1
chem,power_mw,70.6558
chem,setup_slack_ns,0.023384
chem,synth_cells,38947
chem,timed_endpoints,55861
chem,wire_length_um,250040
