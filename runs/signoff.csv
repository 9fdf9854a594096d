name,figure,value
rbm,bench_egress_pct,99.1
rbm,bench_ingress_pct,100
rbm,bench_latency_cycles,8
rbm,cell_area_um2,18440.9
rbm,core_area_um2,74521.3
rbm,die_area_um2,75738.1
rbm,excepted_endpoints,220
rbm,exceptions,14
rbm,hold_slack_ns,0.007003
rbm,max_delays_ns,10.6896
rbm,period_ns,0.6896
rbm,power_mw,339.34
rbm,setup_slack_ns,0.015371
rbm,synth_cells,93039
rbm,timed_endpoints,107047
rbm,wire_length_um,1.82643e+06
