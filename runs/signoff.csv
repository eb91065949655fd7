name,figure,value
tnr_ref,cell_area_um2,317008
tnr_ref,core_area_um2,967447
tnr_ref,die_area_um2,984361
tnr_ref,excepted_endpoints,862
tnr_ref,exceptions,6
tnr_ref,hold_slack_ns,0.058952
tnr_ref,max_delays_ns,7.299
tnr_ref,period_ns,7.299
tnr_ref,power_mw,42.5424
tnr_ref,setup_slack_ns,0.301128
tnr_ref,synth_cells,12131
tnr_ref,timed_endpoints,13337
tnr_ref,wire_length_um,1.08144e+06
tnr_top,bench_pixels_per_kcycle,1000
tnr_top,cell_area_um2,777035
tnr_top,core_area_um2,1.50587e+06
tnr_top,die_area_um2,5.781e+06
tnr_top,excepted_endpoints,5680
tnr_top,exceptions,14
tnr_top,hold_slack_ns,0.059202
tnr_top,max_delays_ns,67.299
tnr_top,period_ns,7.299
tnr_top,power_mw,239.193
tnr_top,setup_slack_ns,0.365217
tnr_top,synth_cells,26664
tnr_top,timed_endpoints,37462
tnr_top,wire_length_um,2.79608e+06
tnr_top_eco,bench_pixels_per_kcycle,1000
tnr_top_eco,cell_area_um2,779760
tnr_top_eco,core_area_um2,1.50587e+06
tnr_top_eco,die_area_um2,5.781e+06
tnr_top_eco,excepted_endpoints,5710
tnr_top_eco,exceptions,14
tnr_top_eco,hold_slack_ns,0.058742
tnr_top_eco,max_delays_ns,67.299
tnr_top_eco,period_ns,7.299
tnr_top_eco,power_mw,239.269
tnr_top_eco,setup_slack_ns,0.365216
tnr_top_eco,synth_cells,26835
tnr_top_eco,timed_endpoints,37504
tnr_top_eco,wire_length_um,2.80783e+06
