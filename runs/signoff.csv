name,figure,value
sqm_array-base,bench_sustained_msps,16.3693
sqm_array-base,cell_area_um2,753460
sqm_array-base,core_area_um2,7.05025e+06
sqm_array-base,die_area_um2,7.16533e+06
sqm_array-base,excepted_endpoints,2148
sqm_array-base,exceptions,12
sqm_array-base,hold_slack_ns,0.061785
sqm_array-base,max_delays_ns,62.218
sqm_array-base,period_ns,12.218
sqm_array-base,power_mw,149.642
sqm_array-base,setup_slack_ns,0.325841
sqm_array-base,synth_cells,45117
sqm_array-base,timed_endpoints,68693
sqm_array-base,wire_length_um,3.71021e+06
sqm_array-eco,bench_sustained_msps,16.3693
sqm_array-eco,cell_area_um2,753460
sqm_array-eco,cells_added_or_resized,0
sqm_array-eco,core_area_um2,7.05025e+06
sqm_array-eco,die_area_um2,7.16533e+06
sqm_array-eco,excepted_endpoints,2148
sqm_array-eco,exceptions,12
sqm_array-eco,hold_slack_ns,0.061803
sqm_array-eco,max_delays_ns,62.218
sqm_array-eco,period_ns,12.218
sqm_array-eco,power_mw,153.173
sqm_array-eco,setup_slack_ns,0.202225
sqm_array-eco,synth_cells,45122
sqm_array-eco,timed_endpoints,68701
sqm_array-eco,wire_length_um,3.71421e+06
