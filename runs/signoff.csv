name,figure,value
acetate_pim,bench_core_cycles_per_packet,3
acetate_pim,cell_area_um2,7006.65
acetate_pim,core_area_um2,36130.4
acetate_pim,die_area_um2,36956.2
acetate_pim,excepted_endpoints,2630
acetate_pim,exceptions,30
acetate_pim,hold_slack_ns,0.00265
acetate_pim,max_delays_ns,16.6
acetate_pim,period_ns,1
acetate_pim,power_mw,46.3709
acetate_pim,setup_slack_ns,0.057507
acetate_pim,synth_cells,34510
acetate_pim,timed_endpoints,65340
acetate_pim,wire_length_um,400106
