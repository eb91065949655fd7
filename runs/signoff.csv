name,figure,value
tnr_ref,cell_area_um2,324794
tnr_ref,core_area_um2,972074
tnr_ref,die_area_um2,989024
tnr_ref,excepted_endpoints,914
tnr_ref,exceptions,6
tnr_ref,hold_slack_ns,0.078426
tnr_ref,max_delays_ns,46.667
tnr_ref,period_ns,6.667
tnr_ref,power_mw,36.6668
tnr_ref,setup_slack_ns,0.126189
tnr_ref,synth_cells,12196
tnr_ref,timed_endpoints,13471
tnr_ref,wire_length_um,1.11225e+06
tnr_ref_square,cell_area_um2,324382
tnr_ref_square,core_area_um2,972431
tnr_ref_square,die_area_um2,989933
tnr_ref_square,excepted_endpoints,914
tnr_ref_square,exceptions,6
tnr_ref_square,hold_slack_ns,0.083245
tnr_ref_square,max_delays_ns,46.667
tnr_ref_square,period_ns,6.667
tnr_ref_square,power_mw,36.1511
tnr_ref_square,setup_slack_ns,0.25185
tnr_ref_square,synth_cells,12196
tnr_ref_square,timed_endpoints,13471
tnr_ref_square,wire_length_um,1.01805e+06
tnr_top,bench_pixels_per_kcycle,1000
tnr_top,cell_area_um2,608446
tnr_top,core_area_um2,1.22839e+06
tnr_top,die_area_um2,5.52074e+06
tnr_top,energy_per_pixel_nj,1.53533
tnr_top,excepted_endpoints,5556
tnr_top,exceptions,14
tnr_top,hold_slack_ns,0.070157
tnr_top,max_delays_ns,66.667
tnr_top,period_ns,6.667
tnr_top,power_mw,191.428
tnr_top,setup_slack_ns,0.303106
tnr_top,synth_cells,20774
tnr_top,timed_endpoints,30173
tnr_top,wire_length_um,2.5405e+06
tnr_top_irq,bench_pixels_per_kcycle,1000
tnr_top_irq,cell_area_um2,608285
tnr_top_irq,core_area_um2,1.21683e+06
tnr_top_irq,die_area_um2,5.50909e+06
tnr_top_irq,excepted_endpoints,5688
tnr_top_irq,exceptions,14
tnr_top_irq,hold_slack_ns,0.066069
tnr_top_irq,max_delays_ns,67.299
tnr_top_irq,period_ns,7.299
tnr_top_irq,power_mw,218.818
tnr_top_irq,setup_slack_ns,0.447607
tnr_top_irq,synth_cells,21150
tnr_top_irq,timed_endpoints,29223
tnr_top_irq,wire_length_um,2.57132e+06
tnr_top_square,bench_pixels_per_kcycle,1000
tnr_top_square,cell_area_um2,611231
tnr_top_square,core_area_um2,1.22913e+06
tnr_top_square,die_area_um2,5.52745e+06
tnr_top_square,energy_per_pixel_nj,1.52316
tnr_top_square,excepted_endpoints,5536
tnr_top_square,exceptions,14
tnr_top_square,hold_slack_ns,0.072847
tnr_top_square,max_delays_ns,66.667
tnr_top_square,period_ns,6.667
tnr_top_square,power_mw,189.911
tnr_top_square,setup_slack_ns,0.186249
tnr_top_square,synth_cells,20774
tnr_top_square,timed_endpoints,30133
tnr_top_square,wire_length_um,2.60621e+06
