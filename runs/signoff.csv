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
chem_1100,bench_cycles_per_vector,8
chem_1100,cell_area_um2,7170.01
chem_1100,core_area_um2,24161.3
chem_1100,die_area_um2,24837.4
chem_1100,excepted_endpoints,1388
chem_1100,exceptions,54
chem_1100,hold_slack_ns,0.012648
chem_1100,max_delays_ns,2.9435
chem_1100,period_ns,0.909
chem_1100,power_mw,76.7753
chem_1100,setup_slack_ns,0.023504
chem_1100,synth_cells,39367
chem_1100,timed_endpoints,55861
chem_1100,wire_length_um,251987
chem_h512,bench_cycles_per_vector,8
chem_h512,cell_area_um2,7221.74
chem_h512,core_area_um2,29859.8
chem_h512,die_area_um2,30611
chem_h512,excepted_endpoints,1388
chem_h512,exceptions,54
chem_h512,hold_slack_ns,0.011605
chem_h512,max_delays_ns,3.0345
chem_h512,period_ns,1
chem_h512,power_mw,97.9195
chem_h512,setup_slack_ns,0.016543
chem_h512,synth_cells,38917
chem_h512,timed_endpoints,56581
chem_h512,wire_length_um,266795
