name,figure,value
sqm_array-base,bench_sustained_msps,16.3693
sqm_array-base,cell_area_um2,735793
sqm_array-base,core_area_um2,7.05025e+06
sqm_array-base,die_area_um2,7.16533e+06
sqm_array-base,excepted_endpoints,2040
sqm_array-base,exceptions,12
sqm_array-base,hold_slack_ns,0.049838
sqm_array-base,max_delays_ns,62.218
sqm_array-base,period_ns,12.218
sqm_array-base,power_mw,149.855
sqm_array-base,setup_slack_ns,-0.262358
sqm_array-base,synth_cells,42429
sqm_array-base,timed_endpoints,68435
sqm_array-base,wire_length_um,3.69063e+06
