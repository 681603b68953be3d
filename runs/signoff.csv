name,figure,value
asu_bank-base,bench_hit_latency_fp_cycles,12
asu_bank-base,bench_hit_latency_int_cycles,12
asu_bank-base,bench_hit_ops_per_kcycle,4000
asu_bank-base,bench_same_address_fp_ops_per_kcycle,333
asu_bank-base,bench_same_address_int_ops_per_kcycle,1000
asu_bank-base,cell_area_um2,4006.15
asu_bank-base,core_area_um2,8921.91
asu_bank-base,die_area_um2,9151.28
asu_bank-base,excepted_endpoints,0
asu_bank-base,exceptions,1
asu_bank-base,hold_slack_ns,0.003773
asu_bank-base,period_ns,1.111
asu_bank-base,power_mw,34.1908
asu_bank-base,setup_slack_ns,0.019141
asu_bank-base,synth_cells,16732
asu_bank-base,timed_endpoints,32908
asu_bank-base,wire_length_um,151771
asu_ingress-base,bench_hit_latency_fp_cycles,12
asu_ingress-base,bench_hit_latency_int_cycles,12
asu_ingress-base,bench_hit_ops_per_kcycle,4000
asu_ingress-base,bench_same_address_fp_ops_per_kcycle,333
asu_ingress-base,bench_same_address_int_ops_per_kcycle,1000
asu_ingress-base,cell_area_um2,13515.3
asu_ingress-base,core_area_um2,23007
asu_ingress-base,die_area_um2,23335.8
asu_ingress-base,excepted_endpoints,0
asu_ingress-base,exceptions,1
asu_ingress-base,hold_slack_ns,0.008464
asu_ingress-base,period_ns,1.111
asu_ingress-base,power_mw,14.5648
asu_ingress-base,setup_slack_ns,0.015405
asu_ingress-base,synth_cells,60787
asu_ingress-base,timed_endpoints,80545
asu_ingress-base,wire_length_um,835666
