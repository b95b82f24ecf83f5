name,figure,value
iskar_tile,bench_cycles,35833
iskar_tile,bench_pixels_per_kcycle,156.7
iskar_tile,bench_tiles,6
iskar_tile,cell_area_um2,5637.91
iskar_tile,core_area_um2,36237.1
iskar_tile,die_area_um2,37080.4
iskar_tile,excepted_endpoints,0
iskar_tile,exceptions,2
iskar_tile,hold_slack_ns,0.009973
iskar_tile,period_ns,0.888
iskar_tile,power_mw,116.226
iskar_tile,setup_slack_ns,0.012094
iskar_tile,synth_cells,36422
iskar_tile,timed_endpoints,17214
iskar_tile,wire_length_um,426431
