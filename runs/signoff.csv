name,figure,value
cm_chip,bench_crossing_cycles,4
cm_chip,bench_cycles,25664
cm_chip,bench_latency_cycles,15
cm_chip,bench_latency_spread_cycles,0
cm_chip,cell_area_um2,498530
cm_chip,core_area_um2,2.70718e+06
cm_chip,die_area_um2,5.39168e+06
cm_chip,excepted_endpoints,544
cm_chip,exceptions,17
cm_chip,hold_slack_ns,0.019557
cm_chip,max_delays_ns,6.2375
cm_chip,period_ns,6.2375
cm_chip,power_mw,34.2246
cm_chip,setup_slack_ns,1.23702
cm_chip,synth_cells,19383
cm_chip,timed_endpoints,32261
cm_chip,wire_length_um,1.72241e+06
cm_chip_2_1,bench_crossing_cycles,4
cm_chip_2_1,bench_cycles,25664
cm_chip_2_1,bench_latency_cycles,15
cm_chip_2_1,bench_latency_spread_cycles,0
cm_chip_2_1,cell_area_um2,498526
cm_chip_2_1,core_area_um2,2.70718e+06
cm_chip_2_1,die_area_um2,5.39168e+06
cm_chip_2_1,excepted_endpoints,544
cm_chip_2_1,exceptions,17
cm_chip_2_1,hold_slack_ns,0.016654
cm_chip_2_1,max_delays_ns,6.2375
cm_chip_2_1,period_ns,6.2375
cm_chip_2_1,power_mw,34.2638
cm_chip_2_1,setup_slack_ns,1.13338
cm_chip_2_1,synth_cells,19219
cm_chip_2_1,timed_endpoints,32153
cm_chip_2_1,wire_length_um,1.72812e+06
