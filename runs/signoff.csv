name,figure,value
prasiolite_uci,bench_cycles,33312
prasiolite_uci,bench_polar1024_cycles,4928
prasiolite_uci,bench_slot_duty_pct,50
prasiolite_uci,cell_area_um2,13862.3
prasiolite_uci,core_area_um2,36011.6
prasiolite_uci,die_area_um2,37774
prasiolite_uci,excepted_endpoints,6264
prasiolite_uci,exceptions,23
prasiolite_uci,hold_slack_ns,0.002105
prasiolite_uci,max_delays_ns,18.2845
prasiolite_uci,period_ns,1.25
prasiolite_uci,power_mw,122.589
prasiolite_uci,setup_slack_ns,0.006546
prasiolite_uci,synth_cells,94478
prasiolite_uci,timed_endpoints,67505
prasiolite_uci,wire_length_um,836292
