name,figure,value
gaillac_txc,bench_flag_latency_cycles,5
gaillac_txc,bench_flits_per_cycle,6
gaillac_txc,cell_area_um2,6911.49
gaillac_txc,core_area_um2,19254.3
gaillac_txc,die_area_um2,20102.9
gaillac_txc,excepted_endpoints,11795
gaillac_txc,exceptions,25
gaillac_txc,hold_slack_ns,0.00893
gaillac_txc,max_delays_ns,3
gaillac_txc,period_ns,1.111
gaillac_txc,power_mw,113.063
gaillac_txc,setup_slack_ns,0.005203
gaillac_txc,synth_cells,47084
gaillac_txc,timed_endpoints,28927
gaillac_txc,wire_length_um,528100
gaillac_txc-eco,bench_flag_latency_cycles,5
gaillac_txc-eco,bench_flits_per_cycle,6
gaillac_txc-eco,cell_area_um2,6946.03
gaillac_txc-eco,core_area_um2,19254.3
gaillac_txc-eco,die_area_um2,20102.9
gaillac_txc-eco,eco_cells_added_or_moved,216
gaillac_txc-eco,excepted_endpoints,11892
gaillac_txc-eco,exceptions,25
gaillac_txc-eco,hold_slack_ns,0.009255
gaillac_txc-eco,max_delays_ns,3
gaillac_txc-eco,period_ns,1.111
gaillac_txc-eco,power_mw,113.337
gaillac_txc-eco,setup_slack_ns,0.000719
gaillac_txc-eco,synth_cells,47299
gaillac_txc-eco,timed_endpoints,29163
gaillac_txc-eco,wire_length_um,535974
