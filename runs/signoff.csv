name,figure,value
pasig_rxc,bench_channel_msps,100
pasig_rxc,bench_cycles,14780
pasig_rxc,bench_latency_extra_cycles,16
pasig_rxc,cell_area_um2,1.18321e+06
pasig_rxc,core_area_um2,6.48627e+06
pasig_rxc,die_area_um2,6.57828e+06
pasig_rxc,excepted_endpoints,1282
pasig_rxc,exceptions,12
pasig_rxc,hold_slack_ns,0.122273
pasig_rxc,max_delays_ns,15
pasig_rxc,period_ns,10
pasig_rxc,power_mw,272.362
pasig_rxc,setup_slack_ns,0.597016
pasig_rxc,synth_cells,87547
pasig_rxc,timed_endpoints,63447
pasig_rxc,wire_length_um,5.65028e+06
