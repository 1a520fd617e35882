name,figure,value
pasig_rxc,bench_channel_msps,100
pasig_rxc,bench_cycles,14780
pasig_rxc,bench_latency_extra_cycles,16
pasig_rxc,cell_area_um2,1.25263e+06
pasig_rxc,core_area_um2,6.48627e+06
pasig_rxc,die_area_um2,6.57828e+06
pasig_rxc,energy_pj_per_cycle,2018.68
pasig_rxc,excepted_endpoints,43652
pasig_rxc,exceptions,13
pasig_rxc,hold_slack_ns,0.127758
pasig_rxc,max_delays_ns,53
pasig_rxc,period_ns,8
pasig_rxc,power_mw,332.336
pasig_rxc,setup_slack_ns,0.392938
pasig_rxc,synth_cells,97795
pasig_rxc,timed_endpoints,112740
pasig_rxc,wire_length_um,6.58769e+06
pasig_rxc_512,bench_channel_msps,125
pasig_rxc_512,bench_cycles,8474
pasig_rxc_512,bench_latency_extra_cycles,16
pasig_rxc_512,cell_area_um2,1.29232e+06
pasig_rxc_512,core_area_um2,5.11597e+06
pasig_rxc_512,die_area_um2,5.23114e+06
pasig_rxc_512,energy_pj_per_cycle,1934.08
pasig_rxc_512,excepted_endpoints,1282
pasig_rxc_512,exceptions,12
pasig_rxc_512,hold_slack_ns,0.123997
pasig_rxc_512,max_delays_ns,53
pasig_rxc_512,period_ns,8
pasig_rxc_512,power_mw,321.76
pasig_rxc_512,setup_slack_ns,0.312276
pasig_rxc_512,synth_cells,98349
pasig_rxc_512,timed_endpoints,63401
pasig_rxc_512,wire_length_um,7.1196e+06
