name,figure,value
vltava_l2c,bench_hit_cycles_per_line,2
vltava_l2c,bench_hit_latency_cycles,5
vltava_l2c,cell_area_um2,818441
vltava_l2c,core_area_um2,4.12666e+06
vltava_l2c,die_area_um2,4.16521e+06
vltava_l2c,excepted_endpoints,2846
vltava_l2c,exceptions,10
vltava_l2c,hold_slack_ns,0.081131
vltava_l2c,max_delays_ns,8.333
vltava_l2c,period_ns,8.333
vltava_l2c,power_mw,91.8691
vltava_l2c,setup_slack_ns,0.490942
vltava_l2c,synth_cells,31889
vltava_l2c,timed_endpoints,31240
vltava_l2c,wire_length_um,5.42052e+06
vltava_l2c_133,bench_hit_cycles_per_line,2
vltava_l2c_133,bench_hit_latency_cycles,5
vltava_l2c_133,cell_area_um2,809110
vltava_l2c_133,core_area_um2,4.12666e+06
vltava_l2c_133,die_area_um2,4.16521e+06
vltava_l2c_133,excepted_endpoints,2846
vltava_l2c_133,exceptions,10
vltava_l2c_133,hold_slack_ns,0.083203
vltava_l2c_133,max_delays_ns,7.5
vltava_l2c_133,period_ns,7.5
vltava_l2c_133,power_mw,98.1867
vltava_l2c_133,setup_slack_ns,0.118219
vltava_l2c_133,synth_cells,32794
vltava_l2c_133,timed_endpoints,31244
vltava_l2c_133,wire_length_um,5.25928e+06
vltava_l2c_64k,bench_hit_cycles_per_line,2
vltava_l2c_64k,bench_hit_latency_cycles,5
vltava_l2c_64k,cell_area_um2,826011
vltava_l2c_64k,core_area_um2,5.3079e+06
vltava_l2c_64k,die_area_um2,5.34868e+06
vltava_l2c_64k,excepted_endpoints,3402
vltava_l2c_64k,exceptions,10
vltava_l2c_64k,hold_slack_ns,0.085236
vltava_l2c_64k,max_delays_ns,8.333
vltava_l2c_64k,period_ns,8.333
vltava_l2c_64k,power_mw,93.4505
vltava_l2c_64k,setup_slack_ns,0.384619
vltava_l2c_64k,synth_cells,33724
vltava_l2c_64k,timed_endpoints,32820
vltava_l2c_64k,wire_length_um,5.40276e+06
vltava_l2c_compact,bench_hit_cycles_per_line,2
vltava_l2c_compact,bench_hit_latency_cycles,5
vltava_l2c_compact,cell_area_um2,812227
vltava_l2c_compact,core_area_um2,3.2369e+06
vltava_l2c_compact,die_area_um2,3.27376e+06
vltava_l2c_compact,excepted_endpoints,2834
vltava_l2c_compact,exceptions,10
vltava_l2c_compact,hold_slack_ns,0.08714
vltava_l2c_compact,max_delays_ns,8.333
vltava_l2c_compact,period_ns,8.333
vltava_l2c_compact,power_mw,89.2208
vltava_l2c_compact,setup_slack_ns,0.312162
vltava_l2c_compact,synth_cells,32501
vltava_l2c_compact,timed_endpoints,31208
vltava_l2c_compact,wire_length_um,4.93317e+06
vltava_l2c_lp,bench_hit_cycles_per_line,2
vltava_l2c_lp,bench_hit_latency_cycles,5
vltava_l2c_lp,cell_area_um2,793443
vltava_l2c_lp,core_area_um2,4.12666e+06
vltava_l2c_lp,die_area_um2,4.16521e+06
vltava_l2c_lp,excepted_endpoints,2846
vltava_l2c_lp,exceptions,10
vltava_l2c_lp,hold_slack_ns,0.083368
vltava_l2c_lp,max_delays_ns,8.333
vltava_l2c_lp,period_ns,8.333
vltava_l2c_lp,power_mw,80.5131
vltava_l2c_lp,setup_slack_ns,0.374258
vltava_l2c_lp,synth_cells,28222
vltava_l2c_lp,timed_endpoints,31878
vltava_l2c_lp,wire_length_um,5.45784e+06
vltava_l2c_revb,bench_hit_cycles_per_line,2
vltava_l2c_revb,bench_hit_latency_cycles,5
vltava_l2c_revb,cell_area_um2,818441
vltava_l2c_revb,core_area_um2,4.12666e+06
vltava_l2c_revb,die_area_um2,4.16521e+06
vltava_l2c_revb,excepted_endpoints,2852
vltava_l2c_revb,exceptions,10
vltava_l2c_revb,hold_slack_ns,0.081127
vltava_l2c_revb,max_delays_ns,8.333
vltava_l2c_revb,period_ns,8.333
vltava_l2c_revb,power_mw,91.8768
vltava_l2c_revb,setup_slack_ns,0.490547
vltava_l2c_revb,synth_cells,32383
vltava_l2c_revb,timed_endpoints,31246
vltava_l2c_revb,wire_length_um,5.43067e+06
vltava_l2c_revc,bench_hit_cycles_per_line,2
vltava_l2c_revc,bench_hit_latency_cycles,5
vltava_l2c_revc,cell_area_um2,818441
vltava_l2c_revc,core_area_um2,4.12666e+06
vltava_l2c_revc,die_area_um2,4.16521e+06
vltava_l2c_revc,excepted_endpoints,2852
vltava_l2c_revc,exceptions,10
vltava_l2c_revc,hold_slack_ns,0.081168
vltava_l2c_revc,max_delays_ns,8.333
vltava_l2c_revc,period_ns,8.333
vltava_l2c_revc,power_mw,91.8777
vltava_l2c_revc,setup_slack_ns,0.490547
vltava_l2c_revc,synth_cells,32344
vltava_l2c_revc,timed_endpoints,31246
vltava_l2c_revc,wire_length_um,5.43087e+06
