name,figure,value
pasig_rxc,bench_channel_msps,100
pasig_rxc,bench_cycles,14780
pasig_rxc,bench_latency_extra_cycles,16
pasig_rxc,cell_area_um2,1.25837e+06
pasig_rxc,core_area_um2,6.48627e+06
pasig_rxc,die_area_um2,6.57828e+06
pasig_rxc,energy_pj_per_cycle,2086.83
pasig_rxc,excepted_endpoints,43064
pasig_rxc,exceptions,13
pasig_rxc,hold_slack_ns,0.12492
pasig_rxc,max_delays_ns,53
pasig_rxc,period_ns,8
pasig_rxc,power_mw,340.853
pasig_rxc,setup_slack_ns,0.338209
pasig_rxc,synth_cells,97588
pasig_rxc,timed_endpoints,111852
pasig_rxc,wire_length_um,6.64683e+06
pasig_rxc_512,bench_channel_msps,125
pasig_rxc_512,bench_cycles,8474
pasig_rxc_512,bench_latency_extra_cycles,16
pasig_rxc_512,cell_area_um2,1.30097e+06
pasig_rxc_512,core_area_um2,5.11597e+06
pasig_rxc_512,die_area_um2,5.23114e+06
pasig_rxc_512,energy_pj_per_cycle,1934.76
pasig_rxc_512,excepted_endpoints,42992
pasig_rxc_512,exceptions,13
pasig_rxc_512,hold_slack_ns,0.10585
pasig_rxc_512,max_delays_ns,53
pasig_rxc_512,period_ns,8
pasig_rxc_512,power_mw,321.845
pasig_rxc_512,setup_slack_ns,0.398386
pasig_rxc_512,synth_cells,98090
pasig_rxc_512,timed_endpoints,111660
pasig_rxc_512,wire_length_um,7.01925e+06
