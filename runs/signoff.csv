name,figure,value
tuba_tlc,bench_antenna_interval_cycles,16
tuba_tlc,bench_latency_cycles,2
tuba_tlc,bench_rx_interval_cycles,4
tuba_tlc,cell_area_um2,7817.43
tuba_tlc,core_area_um2,19946.3
tuba_tlc,die_area_um2,21017.1
tuba_tlc,excepted_endpoints,37920
tuba_tlc,exceptions,16
tuba_tlc,hold_slack_ns,0.005424
tuba_tlc,max_delays_ns,11
tuba_tlc,period_ns,1
tuba_tlc,power_mw,22.8502
tuba_tlc,rx_msps,250
tuba_tlc,setup_slack_ns,0.086055
tuba_tlc,synth_cells,47469
tuba_tlc,timed_endpoints,46325
tuba_tlc,wire_length_um,323066
tuba_tlc_1100mhz,bench_antenna_interval_cycles,16
tuba_tlc_1100mhz,bench_latency_cycles,2
tuba_tlc_1100mhz,bench_rx_interval_cycles,4
tuba_tlc_1100mhz,cell_area_um2,7817.43
tuba_tlc_1100mhz,core_area_um2,19946.3
tuba_tlc_1100mhz,die_area_um2,21017.1
tuba_tlc_1100mhz,excepted_endpoints,37920
tuba_tlc_1100mhz,exceptions,16
tuba_tlc_1100mhz,hold_slack_ns,0.005424
tuba_tlc_1100mhz,max_delays_ns,10.909
tuba_tlc_1100mhz,period_ns,0.909
tuba_tlc_1100mhz,power_mw,24.4246
tuba_tlc_1100mhz,rx_msps,275.028
tuba_tlc_1100mhz,setup_slack_ns,0.034407
tuba_tlc_1100mhz,synth_cells,47469
tuba_tlc_1100mhz,timed_endpoints,46325
tuba_tlc_1100mhz,wire_length_um,323066
tuba_tlc_eco14,bench_antenna_interval_cycles,16
tuba_tlc_eco14,bench_latency_cycles,2
tuba_tlc_eco14,bench_rx_interval_cycles,4
tuba_tlc_eco14,cell_area_um2,8273.93
tuba_tlc_eco14,core_area_um2,19946.3
tuba_tlc_eco14,die_area_um2,21017.1
tuba_tlc_eco14,excepted_endpoints,37920
tuba_tlc_eco14,exceptions,16
tuba_tlc_eco14,hold_slack_ns,0.012571
tuba_tlc_eco14,max_delays_ns,11
tuba_tlc_eco14,period_ns,1
tuba_tlc_eco14,power_mw,23.1332
tuba_tlc_eco14,rx_msps,250
tuba_tlc_eco14,setup_slack_ns,0.111534
tuba_tlc_eco14,synth_cells,47562
tuba_tlc_eco14,timed_endpoints,46325
tuba_tlc_eco14,wire_length_um,333248
tuba_tlc_eco14_1100mhz,bench_antenna_interval_cycles,16
tuba_tlc_eco14_1100mhz,bench_latency_cycles,2
tuba_tlc_eco14_1100mhz,bench_rx_interval_cycles,4
tuba_tlc_eco14_1100mhz,cell_area_um2,8273.93
tuba_tlc_eco14_1100mhz,core_area_um2,19946.3
tuba_tlc_eco14_1100mhz,die_area_um2,21017.1
tuba_tlc_eco14_1100mhz,excepted_endpoints,37920
tuba_tlc_eco14_1100mhz,exceptions,16
tuba_tlc_eco14_1100mhz,hold_slack_ns,0.012571
tuba_tlc_eco14_1100mhz,max_delays_ns,10.909
tuba_tlc_eco14_1100mhz,period_ns,0.909
tuba_tlc_eco14_1100mhz,power_mw,24.735
tuba_tlc_eco14_1100mhz,rx_msps,275.028
tuba_tlc_eco14_1100mhz,setup_slack_ns,0.040009
tuba_tlc_eco14_1100mhz,synth_cells,47562
tuba_tlc_eco14_1100mhz,timed_endpoints,46325
tuba_tlc_eco14_1100mhz,wire_length_um,333248
