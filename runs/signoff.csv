name,figure,value
vltava_l2c,bench_hit_cycles_per_line,2
vltava_l2c,bench_hit_latency_cycles,5
vltava_l2c,cell_area_um2,884161
vltava_l2c,core_area_um2,4.24945e+06
vltava_l2c,die_area_um2,4.28856e+06
vltava_l2c,excepted_endpoints,2780
vltava_l2c,exceptions,10
vltava_l2c,hold_slack_ns,0.020242
vltava_l2c,max_delays_ns,8.333
vltava_l2c,period_ns,8.333
vltava_l2c,power_mw,98.0382
vltava_l2c,setup_slack_ns,0.291453
vltava_l2c,synth_cells,36667
vltava_l2c,timed_endpoints,33616
vltava_l2c,wire_length_um,5.72107e+06
