name,figure,value
asu_bank-base,bench_capped_planes_lowest_ops_per_kcycle,3998
asu_bank-base,bench_hit_latency_fp_cycles,12
asu_bank-base,bench_hit_latency_int_contended_cycles,13
asu_bank-base,bench_hit_latency_int_cycles,12
asu_bank-base,bench_hit_ops_per_kcycle,4000
asu_bank-base,bench_hotspot_fills_per_katomic,157
asu_bank-base,bench_hotspot_ops_per_kcycle,88
asu_bank-base,bench_hotspot_refills_waiting,64
asu_bank-base,bench_hotspot_refills_waiting_per_katomic,147
asu_bank-base,bench_hotspot_spread_ops_per_kcycle,993
asu_bank-base,bench_hotspot_writebacks_per_katomic,154
asu_bank-base,bench_ring_write_reset_offsets_broken,0
asu_bank-base,bench_same_address_fp_ops_per_kcycle,333
asu_bank-base,bench_same_address_int_ops_per_kcycle,1000
asu_bank-base,bench_three_capped_planes_ops_per_kcycle,4000
asu_bank-base,cell_area_um2,3914.69
asu_bank-base,core_area_um2,8921.91
asu_bank-base,die_area_um2,9151.28
asu_bank-base,excepted_endpoints,0
asu_bank-base,exceptions,1
asu_bank-base,hold_slack_ns,0.009119
asu_bank-base,period_ns,1.111
asu_bank-base,power_mw,17.9375
asu_bank-base,setup_slack_ns,0.018416
asu_bank-base,sram_liberty_power_mw,6.8994
asu_bank-base,synth_cells,17211
asu_bank-base,timed_endpoints,33062
asu_bank-base,wire_length_um,163141
asu_bank-eco,bench_capped_planes_lowest_ops_per_kcycle,3998
asu_bank-eco,bench_hit_latency_fp_cycles,12
asu_bank-eco,bench_hit_latency_int_contended_cycles,13
asu_bank-eco,bench_hit_latency_int_cycles,12
asu_bank-eco,bench_hit_ops_per_kcycle,4000
asu_bank-eco,bench_hotspot_fills_per_katomic,140
asu_bank-eco,bench_hotspot_ops_per_kcycle,100
asu_bank-eco,bench_hotspot_refills_waiting,63
asu_bank-eco,bench_hotspot_refills_waiting_per_katomic,131
asu_bank-eco,bench_hotspot_spread_ops_per_kcycle,994
asu_bank-eco,bench_hotspot_writebacks_per_katomic,138
asu_bank-eco,bench_ring_write_reset_offsets_broken,0
asu_bank-eco,bench_same_address_fp_ops_per_kcycle,333
asu_bank-eco,bench_same_address_int_ops_per_kcycle,1000
asu_bank-eco,bench_three_capped_planes_ops_per_kcycle,4000
asu_bank-eco,cell_area_um2,3914.69
asu_bank-eco,core_area_um2,8921.91
asu_bank-eco,die_area_um2,9151.28
asu_bank-eco,eco_cells_added,0
asu_bank-eco,eco_cells_moved,0
asu_bank-eco,eco_cells_removed,0
asu_bank-eco,eco_cells_resized,0
asu_bank-eco,excepted_endpoints,0
asu_bank-eco,exceptions,1
asu_bank-eco,hold_slack_ns,0.009229
asu_bank-eco,period_ns,1.111
asu_bank-eco,power_mw,17.9553
asu_bank-eco,setup_slack_ns,0.016364
asu_bank-eco,sram_liberty_power_mw,6.89965
asu_bank-eco,synth_cells,17218
asu_bank-eco,timed_endpoints,33066
asu_bank-eco,wire_length_um,167476
asu_ingress-base,bench_capped_planes_lowest_ops_per_kcycle,3998
asu_ingress-base,bench_hit_latency_fp_cycles,12
asu_ingress-base,bench_hit_latency_int_contended_cycles,13
asu_ingress-base,bench_hit_latency_int_cycles,12
asu_ingress-base,bench_hit_ops_per_kcycle,4000
asu_ingress-base,bench_hotspot_fills_per_katomic,157
asu_ingress-base,bench_hotspot_ops_per_kcycle,88
asu_ingress-base,bench_hotspot_refills_waiting,64
asu_ingress-base,bench_hotspot_refills_waiting_per_katomic,147
asu_ingress-base,bench_hotspot_spread_ops_per_kcycle,993
asu_ingress-base,bench_hotspot_writebacks_per_katomic,154
asu_ingress-base,bench_ring_write_reset_offsets_broken,0
asu_ingress-base,bench_same_address_fp_ops_per_kcycle,333
asu_ingress-base,bench_same_address_int_ops_per_kcycle,1000
asu_ingress-base,bench_three_capped_planes_ops_per_kcycle,4000
asu_ingress-base,cell_area_um2,14198
asu_ingress-base,core_area_um2,23007
asu_ingress-base,die_area_um2,23335.8
asu_ingress-base,excepted_endpoints,0
asu_ingress-base,exceptions,1
asu_ingress-base,hold_slack_ns,0.005941
asu_ingress-base,period_ns,1.111
asu_ingress-base,power_mw,14.962
asu_ingress-base,setup_slack_ns,0.003734
asu_ingress-base,synth_cells,64567
asu_ingress-base,timed_endpoints,84417
asu_ingress-base,wire_length_um,951652
asu_top-base,bench_capped_planes_lowest_ops_per_kcycle,3998
asu_top-base,bench_hit_latency_fp_cycles,12
asu_top-base,bench_hit_latency_int_contended_cycles,13
asu_top-base,bench_hit_latency_int_cycles,12
asu_top-base,bench_hit_ops_per_kcycle,4000
asu_top-base,bench_hotspot_fills_per_katomic,157
asu_top-base,bench_hotspot_ops_per_kcycle,88
asu_top-base,bench_hotspot_refills_waiting,64
asu_top-base,bench_hotspot_refills_waiting_per_katomic,147
asu_top-base,bench_hotspot_spread_ops_per_kcycle,993
asu_top-base,bench_hotspot_writebacks_per_katomic,154
asu_top-base,bench_ring_write_reset_offsets_broken,0
asu_top-base,bench_same_address_fp_ops_per_kcycle,333
asu_top-base,bench_same_address_int_ops_per_kcycle,1000
asu_top-base,bench_three_capped_planes_ops_per_kcycle,4000
asu_top-base,cell_area_um2,2365.2
asu_top-base,core_area_um2,117503
asu_top-base,die_area_um2,118245
asu_top-base,excepted_endpoints,397
asu_top-base,exceptions,22
asu_top-base,hold_slack_ns,0.00936
asu_top-base,max_delays_ns,11.31
asu_top-base,period_ns,1.111
asu_top-base,power_mw,89.7456
asu_top-base,setup_slack_ns,0.099846
asu_top-base,synth_cells,6347
asu_top-base,timed_endpoints,16313
asu_top-base,top_cells_power_mw,3.02557
asu_top-base,wire_length_um,265424
asu_top-eco,bench_capped_planes_lowest_ops_per_kcycle,3998
asu_top-eco,bench_hit_latency_fp_cycles,12
asu_top-eco,bench_hit_latency_int_contended_cycles,13
asu_top-eco,bench_hit_latency_int_cycles,12
asu_top-eco,bench_hit_ops_per_kcycle,4000
asu_top-eco,bench_hotspot_fills_per_katomic,140
asu_top-eco,bench_hotspot_ops_per_kcycle,100
asu_top-eco,bench_hotspot_refills_waiting,63
asu_top-eco,bench_hotspot_refills_waiting_per_katomic,131
asu_top-eco,bench_hotspot_spread_ops_per_kcycle,994
asu_top-eco,bench_hotspot_writebacks_per_katomic,138
asu_top-eco,bench_ring_write_reset_offsets_broken,0
asu_top-eco,bench_same_address_fp_ops_per_kcycle,333
asu_top-eco,bench_same_address_int_ops_per_kcycle,1000
asu_top-eco,bench_three_capped_planes_ops_per_kcycle,4000
asu_top-eco,cell_area_um2,2365.2
asu_top-eco,core_area_um2,117503
asu_top-eco,die_area_um2,118245
asu_top-eco,excepted_endpoints,397
asu_top-eco,exceptions,22
asu_top-eco,hold_slack_ns,0.00936
asu_top-eco,max_delays_ns,11.31
asu_top-eco,period_ns,1.111
asu_top-eco,power_mw,89.8256
asu_top-eco,setup_slack_ns,0.099846
asu_top-eco,synth_cells,6347
asu_top-eco,timed_endpoints,16313
asu_top-eco,top_cells_power_mw,3.02557
asu_top-eco,wire_length_um,265424
