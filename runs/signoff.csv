name,figure,value
lemongrass_tcon,bench_burst_cycles_per_word,2.542
lemongrass_tcon,bench_mbist_cycles,20486
lemongrass_tcon,bench_scanout_latency_cycles,7
lemongrass_tcon,bench_update_latency_cycles,9
lemongrass_tcon,cell_area_um2,600204
lemongrass_tcon,core_area_um2,1.07707e+07
lemongrass_tcon,die_area_um2,1.58404e+07
lemongrass_tcon,die_aspect,1
lemongrass_tcon,excepted_endpoints,1712
lemongrass_tcon,exceptions,42
lemongrass_tcon,hold_slack_ns,0.065146
lemongrass_tcon,max_delays_ns,19.1
lemongrass_tcon,multicycles,13
lemongrass_tcon,period_ns,11.765
lemongrass_tcon,power_mw,21.9288
lemongrass_tcon,setup_slack_ns,1.12654
lemongrass_tcon,synth_cells,21994
lemongrass_tcon,timed_endpoints,50753
lemongrass_tcon,wire_length_um,3.79111e+06
lemongrass_tcon-mbist,bench_burst_cycles_per_word,2.542
lemongrass_tcon-mbist,bench_mbist_cycles,20486
lemongrass_tcon-mbist,bench_scanout_latency_cycles,7
lemongrass_tcon-mbist,bench_update_latency_cycles,9
lemongrass_tcon-mbist,cell_area_um2,600204
lemongrass_tcon-mbist,core_area_um2,1.07707e+07
lemongrass_tcon-mbist,die_area_um2,1.58404e+07
lemongrass_tcon-mbist,die_aspect,1
lemongrass_tcon-mbist,excepted_endpoints,1712
lemongrass_tcon-mbist,exceptions,42
lemongrass_tcon-mbist,hold_slack_ns,0.065146
lemongrass_tcon-mbist,max_delays_ns,19.1
lemongrass_tcon-mbist,multicycles,13
lemongrass_tcon-mbist,period_ns,11.765
lemongrass_tcon-mbist,power_mw,132.831
lemongrass_tcon-mbist,setup_slack_ns,1.12654
lemongrass_tcon-mbist,synth_cells,21994
lemongrass_tcon-mbist,timed_endpoints,50753
lemongrass_tcon-mbist,wire_length_um,3.79111e+06
