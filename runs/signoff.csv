name,figure,value
viseu_ioa,bench_cycles,3106
viseu_ioa,bench_rx_flits_per_core_cycle,0.5
viseu_ioa,bench_tx_flits_per_core_cycle,0.5
viseu_ioa,bench_tx_latency_cycles,5
viseu_ioa,cell_area_um2,8532.27
viseu_ioa,core_area_um2,62007.9
viseu_ioa,die_area_um2,64222.5
viseu_ioa,excepted_endpoints,468
viseu_ioa,exceptions,8
viseu_ioa,hold_slack_ns,0.015316
viseu_ioa,max_delays_ns,1
viseu_ioa,period_ns,1
viseu_ioa,power_mw,84.0699
viseu_ioa,setup_slack_ns,0.071164
viseu_ioa,synth_cells,42233
viseu_ioa,timed_endpoints,48522
viseu_ioa,wire_length_um,698721
