name,figure,value
lemongrass_tcon,bench_burst_cycles_per_word,2.542
lemongrass_tcon,bench_mbist_cycles,20486
lemongrass_tcon,bench_scanout_latency_cycles,7
lemongrass_tcon,bench_update_latency_cycles,9
lemongrass_tcon,cell_area_um2,587040
lemongrass_tcon,core_area_um2,1.07707e+07
lemongrass_tcon,die_area_um2,1.58404e+07
lemongrass_tcon,die_aspect,1
lemongrass_tcon,excepted_endpoints,1696
lemongrass_tcon,exceptions,38
lemongrass_tcon,hold_slack_ns,0.096933
lemongrass_tcon,max_delays_ns,11.1
lemongrass_tcon,multicycles,13
lemongrass_tcon,period_ns,11.765
lemongrass_tcon,power_mw,21.7702
lemongrass_tcon,setup_slack_ns,0.103783
lemongrass_tcon,synth_cells,21647
lemongrass_tcon,timed_endpoints,50755
lemongrass_tcon,wire_length_um,3.81914e+06
lemongrass_tcon-mbist,bench_burst_cycles_per_word,2.542
lemongrass_tcon-mbist,bench_mbist_cycles,20486
lemongrass_tcon-mbist,bench_scanout_latency_cycles,7
lemongrass_tcon-mbist,bench_update_latency_cycles,9
lemongrass_tcon-mbist,cell_area_um2,587040
lemongrass_tcon-mbist,core_area_um2,1.07707e+07
lemongrass_tcon-mbist,die_area_um2,1.58404e+07
lemongrass_tcon-mbist,die_aspect,1
lemongrass_tcon-mbist,excepted_endpoints,1696
lemongrass_tcon-mbist,exceptions,38
lemongrass_tcon-mbist,hold_slack_ns,0.096933
lemongrass_tcon-mbist,max_delays_ns,11.1
lemongrass_tcon-mbist,multicycles,13
lemongrass_tcon-mbist,period_ns,11.765
lemongrass_tcon-mbist,power_mw,132.971
lemongrass_tcon-mbist,setup_slack_ns,0.103783
lemongrass_tcon-mbist,synth_cells,21647
lemongrass_tcon-mbist,timed_endpoints,50755
lemongrass_tcon-mbist,wire_length_um,3.81914e+06
