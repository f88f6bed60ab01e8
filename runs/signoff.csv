name,figure,value
viseu_ioa,bench_cycles,3061
viseu_ioa,bench_rx_flits_per_core_cycle,0.5
viseu_ioa,bench_tx_flits_per_core_cycle,0.5
viseu_ioa,bench_tx_latency_cycles,5
viseu_ioa,cell_area_um2,8119.54
viseu_ioa,core_area_um2,62007.9
viseu_ioa,die_area_um2,64222.5
viseu_ioa,excepted_endpoints,468
viseu_ioa,exceptions,8
viseu_ioa,hold_slack_ns,0.016616
viseu_ioa,max_delays_ns,1.25
viseu_ioa,period_ns,1.25
viseu_ioa,power_mw,96.5292
viseu_ioa,setup_slack_ns,0.11495
viseu_ioa,synth_cells,41923
viseu_ioa,timed_endpoints,48446
viseu_ioa,wire_length_um,659893
viseu_ioa-eco1,bench_cycles,3061
viseu_ioa-eco1,bench_rx_flits_per_core_cycle,0.5
viseu_ioa-eco1,bench_tx_flits_per_core_cycle,0.5
viseu_ioa-eco1,bench_tx_latency_cycles,5
viseu_ioa-eco1,cell_area_um2,8168.84
viseu_ioa-eco1,core_area_um2,62007.9
viseu_ioa-eco1,die_area_um2,64222.5
viseu_ioa-eco1,excepted_endpoints,470
viseu_ioa-eco1,exceptions,10
viseu_ioa-eco1,hold_slack_ns,0.014856
viseu_ioa-eco1,max_delays_ns,1.25
viseu_ioa-eco1,multicycles,3
viseu_ioa-eco1,period_ns,1.25
viseu_ioa-eco1,power_mw,96.5739
viseu_ioa-eco1,setup_slack_ns,0.116861
viseu_ioa-eco1,synth_cells,43110
viseu_ioa-eco1,timed_endpoints,48448
viseu_ioa-eco1,wire_length_um,675982
