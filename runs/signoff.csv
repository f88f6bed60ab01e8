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
viseu_ioa-eco1,bench_cycles,3093
viseu_ioa-eco1,bench_rx_flits_per_core_cycle,0.5
viseu_ioa-eco1,bench_tx_flits_per_core_cycle,0.5
viseu_ioa-eco1,bench_tx_latency_cycles,5
viseu_ioa-eco1,cell_area_um2,8180.68
viseu_ioa-eco1,core_area_um2,62007.9
viseu_ioa-eco1,die_area_um2,64222.5
viseu_ioa-eco1,excepted_endpoints,468
viseu_ioa-eco1,exceptions,8
viseu_ioa-eco1,hold_slack_ns,0.013666
viseu_ioa-eco1,max_delays_ns,1.25
viseu_ioa-eco1,period_ns,1.25
viseu_ioa-eco1,power_mw,96.5313
viseu_ioa-eco1,setup_slack_ns,0.101291
viseu_ioa-eco1,synth_cells,42289
viseu_ioa-eco1,timed_endpoints,48474
viseu_ioa-eco1,wire_length_um,678455
