name,figure,value
flexe_phy,bench_blocks_per_kcycle,5555
flexe_phy,bench_cycles,31719
flexe_phy,bench_rx_latency_cycles,15
flexe_phy,cell_area_um2,4067.56
flexe_phy,core_area_um2,10974.7
flexe_phy,die_area_um2,11898.4
flexe_phy,excepted_endpoints,0
flexe_phy,exceptions,4
flexe_phy,hold_slack_ns,0.006097
flexe_phy,period_ns,0.888
flexe_phy,power_mw,88.8926
flexe_phy,setup_slack_ns,0.001899
flexe_phy,synth_cells,22092
flexe_phy,timed_endpoints,22802
flexe_phy,wire_length_um,165681
