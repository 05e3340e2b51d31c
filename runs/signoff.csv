name,figure,value
tomball_snd,bench_sounding_cycles,40156
tomball_snd,cell_area_um2,13039.2
tomball_snd,core_area_um2,49128.8
tomball_snd,die_area_um2,51079
tomball_snd,excepted_endpoints,192
tomball_snd,exceptions,14
tomball_snd,hold_slack_ns,0.007265
tomball_snd,max_delays_ns,1
tomball_snd,period_ns,1
tomball_snd,power_mw,63.5936
tomball_snd,setup_slack_ns,0.010243
tomball_snd,synth_cells,88809
tomball_snd,timed_endpoints,46788
tomball_snd,wire_length_um,746680
