name,figure,value
flexe_phy,bench_blocks_per_kcycle,5555
flexe_phy,bench_cycles,31719
flexe_phy,bench_rx_latency_cycles,15
flexe_phy,cell_area_um2,3996.48
flexe_phy,core_area_um2,10974.7
flexe_phy,die_area_um2,11898.4
flexe_phy,excepted_endpoints,0
flexe_phy,exceptions,4
flexe_phy,hold_slack_ns,0.003957
flexe_phy,period_ns,0.888
flexe_phy,power_mw,89.1577
flexe_phy,setup_slack_ns,0.012672
flexe_phy,synth_cells,22115
flexe_phy,timed_endpoints,22802
flexe_phy,wire_length_um,172978
flexe_shim,bench_blocks_per_kcycle,5555
flexe_shim,bench_cycles,31719
flexe_shim,bench_rx_latency_cycles,15
flexe_shim,cell_area_um2,3143.39
flexe_shim,core_area_um2,82447.9
flexe_shim,die_area_um2,85209.9
flexe_shim,excepted_endpoints,502
flexe_shim,exceptions,20
flexe_shim,hold_slack_ns,0.002658
flexe_shim,max_delays_ns,14.888
flexe_shim,period_ns,0.888
flexe_shim,power_mw,380.798
flexe_shim,setup_slack_ns,0.015496
flexe_shim,synth_cells,13126
flexe_shim,timed_endpoints,27416
flexe_shim,wire_length_um,477687
