name,figure,value
rbm,bench_egress_pct,99.1
rbm,bench_ingress_pct,100
rbm,bench_latency_cycles,8
rbm,cell_area_um2,18590.8
rbm,core_area_um2,74521.3
rbm,die_area_um2,75738.1
rbm,synth_cells,94233
