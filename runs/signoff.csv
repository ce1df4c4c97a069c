name,figure,value
vltava_l2c,bench_hit_cycles_per_line,2
vltava_l2c,bench_hit_latency_cycles,5
vltava_l2c,cell_area_um2,810756
vltava_l2c,core_area_um2,4.12666e+06
vltava_l2c,die_area_um2,4.16521e+06
vltava_l2c,excepted_endpoints,2744
vltava_l2c,exceptions,10
vltava_l2c,hold_slack_ns,0.079438
vltava_l2c,max_delays_ns,8.333
vltava_l2c,period_ns,8.333
vltava_l2c,power_mw,90.8497
vltava_l2c,setup_slack_ns,0.357756
vltava_l2c,synth_cells,32327
vltava_l2c,timed_endpoints,31160
vltava_l2c,wire_length_um,5.51844e+06
vltava_l2c_133,bench_hit_cycles_per_line,2
vltava_l2c_133,bench_hit_latency_cycles,5
vltava_l2c_133,cell_area_um2,812987
vltava_l2c_133,core_area_um2,4.12666e+06
vltava_l2c_133,die_area_um2,4.16521e+06
vltava_l2c_133,excepted_endpoints,2828
vltava_l2c_133,exceptions,10
vltava_l2c_133,hold_slack_ns,0.085767
vltava_l2c_133,max_delays_ns,7.5
vltava_l2c_133,period_ns,7.5
vltava_l2c_133,power_mw,99.2076
vltava_l2c_133,setup_slack_ns,0.284674
vltava_l2c_133,synth_cells,32755
vltava_l2c_133,timed_endpoints,31222
vltava_l2c_133,wire_length_um,5.43771e+06
vltava_l2c_64k,bench_hit_cycles_per_line,2
vltava_l2c_64k,bench_hit_latency_cycles,5
vltava_l2c_64k,cell_area_um2,829785
vltava_l2c_64k,core_area_um2,5.3079e+06
vltava_l2c_64k,die_area_um2,5.34868e+06
vltava_l2c_64k,excepted_endpoints,3362
vltava_l2c_64k,exceptions,10
vltava_l2c_64k,hold_slack_ns,0.078633
vltava_l2c_64k,max_delays_ns,8.333
vltava_l2c_64k,period_ns,8.333
vltava_l2c_64k,power_mw,93.2099
vltava_l2c_64k,setup_slack_ns,0.081352
vltava_l2c_64k,synth_cells,33040
vltava_l2c_64k,timed_endpoints,32752
vltava_l2c_64k,wire_length_um,5.50666e+06
vltava_l2c_compact,bench_hit_cycles_per_line,2
vltava_l2c_compact,bench_hit_latency_cycles,5
vltava_l2c_compact,cell_area_um2,821375
vltava_l2c_compact,core_area_um2,3.2369e+06
vltava_l2c_compact,die_area_um2,3.27376e+06
vltava_l2c_compact,excepted_endpoints,2832
vltava_l2c_compact,exceptions,10
vltava_l2c_compact,hold_slack_ns,0.076913
vltava_l2c_compact,max_delays_ns,8.333
vltava_l2c_compact,period_ns,8.333
vltava_l2c_compact,power_mw,89.2072
vltava_l2c_compact,setup_slack_ns,0.163503
vltava_l2c_compact,synth_cells,32073
vltava_l2c_compact,timed_endpoints,31202
vltava_l2c_compact,wire_length_um,4.86544e+06
vltava_l2c_lp,bench_hit_cycles_per_line,2
vltava_l2c_lp,bench_hit_latency_cycles,5
vltava_l2c_lp,cell_area_um2,792387
vltava_l2c_lp,core_area_um2,4.12666e+06
vltava_l2c_lp,die_area_um2,4.16521e+06
vltava_l2c_lp,excepted_endpoints,2858
vltava_l2c_lp,exceptions,10
vltava_l2c_lp,hold_slack_ns,0.076193
vltava_l2c_lp,max_delays_ns,8.333
vltava_l2c_lp,period_ns,8.333
vltava_l2c_lp,power_mw,78.654
vltava_l2c_lp,setup_slack_ns,0.666678
vltava_l2c_lp,synth_cells,27407
vltava_l2c_lp,timed_endpoints,31928
vltava_l2c_lp,wire_length_um,5.56175e+06
vltava_l2c_revb,bench_hit_cycles_per_line,2
vltava_l2c_revb,bench_hit_latency_cycles,5
vltava_l2c_revb,cell_area_um2,810756
vltava_l2c_revb,core_area_um2,4.12666e+06
vltava_l2c_revb,die_area_um2,4.16521e+06
vltava_l2c_revb,excepted_endpoints,2750
vltava_l2c_revb,exceptions,10
vltava_l2c_revb,hold_slack_ns,0.079476
vltava_l2c_revb,max_delays_ns,8.333
vltava_l2c_revb,period_ns,8.333
vltava_l2c_revb,power_mw,90.8598
vltava_l2c_revb,setup_slack_ns,0.357912
vltava_l2c_revb,synth_cells,32523
vltava_l2c_revb,timed_endpoints,31166
vltava_l2c_revb,wire_length_um,5.53144e+06
vltava_l2c_revc,bench_hit_cycles_per_line,2
vltava_l2c_revc,bench_hit_latency_cycles,5
vltava_l2c_revc,cell_area_um2,810756
vltava_l2c_revc,core_area_um2,4.12666e+06
vltava_l2c_revc,die_area_um2,4.16521e+06
vltava_l2c_revc,excepted_endpoints,2754
vltava_l2c_revc,exceptions,10
vltava_l2c_revc,hold_slack_ns,0.079476
vltava_l2c_revc,max_delays_ns,8.333
vltava_l2c_revc,period_ns,8.333
vltava_l2c_revc,power_mw,90.8617
vltava_l2c_revc,setup_slack_ns,0.357577
vltava_l2c_revc,synth_cells,31802
vltava_l2c_revc,timed_endpoints,31176
vltava_l2c_revc,wire_length_um,5.535e+06
