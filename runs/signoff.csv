name,figure,value
rbm,bench_egress_pct,99.31
rbm,bench_ingress_pct,100
rbm,bench_latency_cycles,8
rbm,cell_area_um2,18375.4
rbm,core_area_um2,74521.3
rbm,die_area_um2,75738.1
rbm,excepted_endpoints,220
rbm,exceptions,14
rbm,hold_slack_ns,0.006496
rbm,max_delays_ns,10.6896
rbm,period_ns,0.6896
rbm,power_mw,342.205
rbm,setup_slack_ns,0.002395
rbm,synth_cells,94352
rbm,timed_endpoints,107530
rbm,wire_length_um,1.90031e+06
rbm_eco1,bench_egress_pct,98.63
rbm_eco1,bench_ingress_pct,100
rbm_eco1,bench_latency_cycles,8
rbm_eco1,cell_area_um2,18003
rbm_eco1,core_area_um2,74521.3
rbm_eco1,die_area_um2,75738.1
rbm_eco1,excepted_endpoints,220
rbm_eco1,exceptions,14
rbm_eco1,hold_slack_ns,0.007191
rbm_eco1,max_delays_ns,10.6896
rbm_eco1,period_ns,0.6896
rbm_eco1,power_mw,339.583
rbm_eco1,setup_slack_ns,0.000934
rbm_eco1,synth_cells,92319
rbm_eco1,timed_endpoints,107162
rbm_eco1,wire_length_um,1.81459e+06
