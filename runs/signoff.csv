name,figure,value
acetate_pim,bench_core_cycles_per_packet,3
acetate_pim,cell_area_um2,7064.84
acetate_pim,core_area_um2,35618.9
acetate_pim,die_area_um2,36438.9
acetate_pim,excepted_endpoints,2630
acetate_pim,exceptions,30
acetate_pim,hold_slack_ns,0.003851
acetate_pim,max_delays_ns,16.6
acetate_pim,period_ns,1
acetate_pim,power_mw,46.272
acetate_pim,setup_slack_ns,0.111011
acetate_pim,synth_cells,34510
acetate_pim,timed_endpoints,65340
acetate_pim,wire_length_um,403703
acetate_pim_eco1,bench_core_cycles_per_packet,3
acetate_pim_eco1,cell_area_um2,7064.93
acetate_pim_eco1,core_area_um2,35618.9
acetate_pim_eco1,die_area_um2,36438.9
acetate_pim_eco1,excepted_endpoints,2628
acetate_pim_eco1,exceptions,30
acetate_pim_eco1,hold_slack_ns,0.003769
acetate_pim_eco1,max_delays_ns,16.6
acetate_pim_eco1,period_ns,1
acetate_pim_eco1,power_mw,46.2708
acetate_pim_eco1,setup_slack_ns,0.11101
acetate_pim_eco1,synth_cells,34349
acetate_pim_eco1,timed_endpoints,65339
acetate_pim_eco1,wire_length_um,403741
acetate_pim_eco2,bench_core_cycles_per_packet,3
acetate_pim_eco2,cell_area_um2,7589.02
acetate_pim_eco2,core_area_um2,35618.9
acetate_pim_eco2,die_area_um2,36438.9
acetate_pim_eco2,excepted_endpoints,2628
acetate_pim_eco2,exceptions,30
acetate_pim_eco2,hold_slack_ns,0.004769
acetate_pim_eco2,max_delays_ns,13.8332
acetate_pim_eco2,period_ns,0.8333
acetate_pim_eco2,power_mw,56.5312
acetate_pim_eco2,setup_slack_ns,0.051322
acetate_pim_eco2,synth_cells,34085
acetate_pim_eco2,timed_endpoints,65342
acetate_pim_eco2,wire_length_um,415898
acetate_pim_eco2_1000,bench_core_cycles_per_packet,3
acetate_pim_eco2_1000,cell_area_um2,7589.02
acetate_pim_eco2_1000,core_area_um2,35618.9
acetate_pim_eco2_1000,die_area_um2,36438.9
acetate_pim_eco2_1000,excepted_endpoints,2628
acetate_pim_eco2_1000,exceptions,30
acetate_pim_eco2_1000,hold_slack_ns,0.004769
acetate_pim_eco2_1000,max_delays_ns,16.6
acetate_pim_eco2_1000,period_ns,1
acetate_pim_eco2_1000,power_mw,47.3172
acetate_pim_eco2_1000,setup_slack_ns,0.149341
acetate_pim_eco2_1000,synth_cells,34085
acetate_pim_eco2_1000,timed_endpoints,65342
acetate_pim_eco2_1000,wire_length_um,415898
acetate_pim_fast,bench_core_cycles_per_packet,3
acetate_pim_fast,cell_area_um2,7457.19
acetate_pim_fast,core_area_um2,35618.9
acetate_pim_fast,die_area_um2,36438.9
acetate_pim_fast,excepted_endpoints,2628
acetate_pim_fast,exceptions,30
acetate_pim_fast,hold_slack_ns,0.005745
acetate_pim_fast,max_delays_ns,13.8332
acetate_pim_fast,period_ns,0.8333
acetate_pim_fast,power_mw,55.6885
acetate_pim_fast,setup_slack_ns,0.079431
acetate_pim_fast,synth_cells,34531
acetate_pim_fast,timed_endpoints,65339
acetate_pim_fast,wire_length_um,410436
acetate_pim_power,bench_core_cycles_per_packet,3
acetate_pim_power,cell_area_um2,7456.12
acetate_pim_power,core_area_um2,35618.9
acetate_pim_power,die_area_um2,36438.9
acetate_pim_power,excepted_endpoints,2628
acetate_pim_power,exceptions,30
acetate_pim_power,hold_slack_ns,0.004911
acetate_pim_power,max_delays_ns,13.8332
acetate_pim_power,period_ns,0.8333
acetate_pim_power,power_mw,32.0842
acetate_pim_power,setup_slack_ns,0.068036
acetate_pim_power,synth_cells,34155
acetate_pim_power,timed_endpoints,65369
acetate_pim_power,wire_length_um,404410
acetate_pim_power_1000,bench_core_cycles_per_packet,3
acetate_pim_power_1000,cell_area_um2,7456.12
acetate_pim_power_1000,core_area_um2,35618.9
acetate_pim_power_1000,die_area_um2,36438.9
acetate_pim_power_1000,excepted_endpoints,2628
acetate_pim_power_1000,exceptions,30
acetate_pim_power_1000,hold_slack_ns,0.004911
acetate_pim_power_1000,max_delays_ns,16.6
acetate_pim_power_1000,period_ns,1
acetate_pim_power_1000,power_mw,26.9264
acetate_pim_power_1000,setup_slack_ns,0.166268
acetate_pim_power_1000,synth_cells,34155
acetate_pim_power_1000,timed_endpoints,65369
acetate_pim_power_1000,wire_length_um,404410
acetate_pim_rect,bench_core_cycles_per_packet,3
acetate_pim_rect,cell_area_um2,7576.82
acetate_pim_rect,core_area_um2,26724.4
acetate_pim_rect,die_area_um2,27442.4
acetate_pim_rect,excepted_endpoints,2628
acetate_pim_rect,exceptions,30
acetate_pim_rect,hold_slack_ns,0.006017
acetate_pim_rect,max_delays_ns,13.8332
acetate_pim_rect,period_ns,0.8333
acetate_pim_rect,power_mw,31.6531
acetate_pim_rect,setup_slack_ns,0.066301
acetate_pim_rect,synth_cells,34557
acetate_pim_rect,timed_endpoints,65405
acetate_pim_rect,wire_length_um,391802
acetate_pim_rect_1000,bench_core_cycles_per_packet,3
acetate_pim_rect_1000,cell_area_um2,7576.82
acetate_pim_rect_1000,core_area_um2,26724.4
acetate_pim_rect_1000,die_area_um2,27442.4
acetate_pim_rect_1000,excepted_endpoints,2628
acetate_pim_rect_1000,exceptions,30
acetate_pim_rect_1000,hold_slack_ns,0.006017
acetate_pim_rect_1000,max_delays_ns,16.6
acetate_pim_rect_1000,period_ns,1
acetate_pim_rect_1000,power_mw,26.5679
acetate_pim_rect_1000,setup_slack_ns,0.099273
acetate_pim_rect_1000,synth_cells,34557
acetate_pim_rect_1000,timed_endpoints,65405
acetate_pim_rect_1000,wire_length_um,391802
acetate_pim_spare,bench_core_cycles_per_packet,3
acetate_pim_spare,cell_area_um2,7589.02
acetate_pim_spare,core_area_um2,35618.9
acetate_pim_spare,die_area_um2,36438.9
acetate_pim_spare,excepted_endpoints,2628
acetate_pim_spare,exceptions,30
acetate_pim_spare,hold_slack_ns,0.003909
acetate_pim_spare,max_delays_ns,13.8332
acetate_pim_spare,period_ns,0.8333
acetate_pim_spare,power_mw,56.5312
acetate_pim_spare,setup_slack_ns,0.051322
acetate_pim_spare,synth_cells,34531
acetate_pim_spare,timed_endpoints,65339
acetate_pim_spare,wire_length_um,415782
acetate_pim_spare_1000,bench_core_cycles_per_packet,3
acetate_pim_spare_1000,cell_area_um2,7589.02
acetate_pim_spare_1000,core_area_um2,35618.9
acetate_pim_spare_1000,die_area_um2,36438.9
acetate_pim_spare_1000,excepted_endpoints,2628
acetate_pim_spare_1000,exceptions,30
acetate_pim_spare_1000,hold_slack_ns,0.003909
acetate_pim_spare_1000,max_delays_ns,16.6
acetate_pim_spare_1000,period_ns,1
acetate_pim_spare_1000,power_mw,47.3171
acetate_pim_spare_1000,setup_slack_ns,0.151101
acetate_pim_spare_1000,synth_cells,34531
acetate_pim_spare_1000,timed_endpoints,65339
acetate_pim_spare_1000,wire_length_um,415782
