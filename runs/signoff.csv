name,figure,value
soe,bench_cycles,4240
soe,bench_egress_rate_pct,100
soe,bench_ingress_rate_pct,100
soe,cell_area_um2,7474.76
soe,core_area_um2,27315.7
soe,die_area_um2,27680.1
soe,excepted_endpoints,3860
soe,exceptions,29
soe,hold_slack_ns,0.004318
soe,max_delays_ns,1.24
soe,period_ns,0.9434
soe,power_mw,70.7461
soe,setup_slack_ns,0.037789
soe,synth_cells,35449
soe,timed_endpoints,75960
soe,wire_length_um,320826
soe-eco,bench_cycles,4240
soe-eco,bench_egress_rate_pct,100
soe-eco,bench_ingress_rate_pct,100
soe-eco,cell_area_um2,7459.42
soe-eco,core_area_um2,27315.7
soe-eco,die_area_um2,27680.1
soe-eco,excepted_endpoints,3876
soe-eco,exceptions,29
soe-eco,hold_slack_ns,0.00418
soe-eco,max_delays_ns,1.24
soe-eco,period_ns,0.9434
soe-eco,power_mw,70.5299
soe-eco,setup_slack_ns,0.001972
soe-eco,synth_cells,35377
soe-eco,timed_endpoints,75962
soe-eco,wire_length_um,318786
