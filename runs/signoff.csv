name,figure,value
tuba_tlc,bench_antenna_interval_cycles,16
tuba_tlc,bench_latency_cycles,2
tuba_tlc,bench_rx_interval_cycles,4
tuba_tlc,cell_area_um2,7998.78
tuba_tlc,core_area_um2,19946.3
tuba_tlc,die_area_um2,21017.1
tuba_tlc,excepted_endpoints,1336
tuba_tlc,exceptions,12
tuba_tlc,hold_slack_ns,0.014516
tuba_tlc,max_delays_ns,1
tuba_tlc,period_ns,1
tuba_tlc,power_mw,38.6905
tuba_tlc,rx_msps,250
tuba_tlc,setup_slack_ns,0.045448
tuba_tlc,synth_cells,46768
tuba_tlc,timed_endpoints,36815
tuba_tlc,wire_length_um,318567
tuba_tlc_eco1,bench_antenna_interval_cycles,16
tuba_tlc_eco1,bench_latency_cycles,2
tuba_tlc_eco1,bench_rx_interval_cycles,4
tuba_tlc_eco1,cell_area_um2,7998.91
tuba_tlc_eco1,core_area_um2,19946.3
tuba_tlc_eco1,die_area_um2,21017.1
tuba_tlc_eco1,excepted_endpoints,1336
tuba_tlc_eco1,exceptions,12
tuba_tlc_eco1,hold_slack_ns,0.014516
tuba_tlc_eco1,max_delays_ns,1
tuba_tlc_eco1,period_ns,1
tuba_tlc_eco1,power_mw,38.6908
tuba_tlc_eco1,rx_msps,250
tuba_tlc_eco1,setup_slack_ns,0.045448
tuba_tlc_eco1,synth_cells,46262
tuba_tlc_eco1,timed_endpoints,36815
tuba_tlc_eco1,wire_length_um,318884
