name,figure,value
tomball_snd,bench_sounding_cycles,40157
tomball_snd,cell_area_um2,13395.5
tomball_snd,core_area_um2,49128.8
tomball_snd,die_area_um2,51079
tomball_snd,excepted_endpoints,204
tomball_snd,exceptions,14
tomball_snd,hold_slack_ns,0.005321
tomball_snd,max_delays_ns,1
tomball_snd,period_ns,1
tomball_snd,power_mw,64.3869
tomball_snd,setup_slack_ns,0.009943
tomball_snd,synth_cells,89761
tomball_snd,timed_endpoints,47068
tomball_snd,wire_length_um,759352
