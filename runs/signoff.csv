name,figure,value
iskar_pme,bench_cycles,35835
iskar_pme,bench_pixels_per_kcycle,156.7
iskar_pme,bench_tiles,6
iskar_pme,cell_area_um2,1784.07
iskar_pme,core_area_um2,461330
iskar_pme,die_area_um2,467589
iskar_pme,excepted_endpoints,4
iskar_pme,exceptions,6
iskar_pme,hold_slack_ns,0.00986
iskar_pme,max_delays_ns,0.3
iskar_pme,period_ns,0.888
iskar_pme,pixels_per_kcycle_per_tile,26.1167
iskar_pme,power_mw,708.52
iskar_pme,setup_slack_ns,0.009378
iskar_pme,synth_cells,4615
iskar_pme,timed_endpoints,10998
iskar_pme,wire_length_um,463782
iskar_tile,bench_cycles,35835
iskar_tile,bench_pixels_per_kcycle,156.7
iskar_tile,bench_tiles,6
iskar_tile,cell_area_um2,5687.13
iskar_tile,core_area_um2,36237.1
iskar_tile,die_area_um2,37080.4
iskar_tile,excepted_endpoints,0
iskar_tile,exceptions,2
iskar_tile,hold_slack_ns,0.010034
iskar_tile,period_ns,0.888
iskar_tile,power_mw,116.164
iskar_tile,setup_slack_ns,0.010193
iskar_tile,synth_cells,36197
iskar_tile,timed_endpoints,17214
iskar_tile,wire_length_um,431670
