name,figure,value
viseu_ioa,bench_cycles,3106
viseu_ioa,bench_rx_flits_per_core_cycle,0.5
viseu_ioa,bench_tx_flits_per_core_cycle,0.5
viseu_ioa,bench_tx_latency_cycles,5
viseu_ioa,cell_area_um2,8475.84
viseu_ioa,core_area_um2,62007.9
viseu_ioa,die_area_um2,64222.5
viseu_ioa,excepted_endpoints,468
viseu_ioa,exceptions,8
viseu_ioa,hold_slack_ns,0.016169
viseu_ioa,max_delays_ns,1
viseu_ioa,period_ns,1
viseu_ioa,power_mw,83.4678
viseu_ioa,setup_slack_ns,0.099073
viseu_ioa,synth_cells,42345
viseu_ioa,timed_endpoints,48522
viseu_ioa,wire_length_um,694806
viseu_ioa_800,bench_cycles,3093
viseu_ioa_800,bench_rx_flits_per_core_cycle,0.5
viseu_ioa_800,bench_tx_flits_per_core_cycle,0.5
viseu_ioa_800,bench_tx_latency_cycles,5
viseu_ioa_800,cell_area_um2,8426.19
viseu_ioa_800,core_area_um2,62007.9
viseu_ioa_800,die_area_um2,64222.5
viseu_ioa_800,excepted_endpoints,468
viseu_ioa_800,exceptions,8
viseu_ioa_800,hold_slack_ns,0.012045
viseu_ioa_800,max_delays_ns,1.25
viseu_ioa_800,period_ns,1.25
viseu_ioa_800,power_mw,76.8834
viseu_ioa_800,setup_slack_ns,0.085783
viseu_ioa_800,synth_cells,42063
viseu_ioa_800,timed_endpoints,48522
viseu_ioa_800,wire_length_um,694058
