name,figure,value
attn_tile,cell_area_um2,5416.25
attn_tile,core_area_um2,8203.87
attn_tile,die_area_um2,8296.37
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.011845
attn_tile,period_ns,1
attn_tile,power_mw,10.5595
attn_tile,setup_slack_ns,0.010842
attn_tile,synth_cells,34173
attn_tile,timed_endpoints,22818
attn_tile,wire_length_um,148528
isiro_attn,bench_busy_pairs_per_8_cycles,16
isiro_attn,bench_cycles,19600
isiro_attn,cell_area_um2,22643.9
isiro_attn,core_area_um2,179906
isiro_attn,die_area_um2,180620
isiro_attn,excepted_endpoints,5462
isiro_attn,exceptions,20
isiro_attn,hold_slack_ns,-0.004387
isiro_attn,max_delays_ns,11
isiro_attn,period_ns,1
isiro_attn,power_mw,192.56
isiro_attn,setup_slack_ns,-0.016815
isiro_attn,synth_cells,136274
isiro_attn,timed_endpoints,100522
isiro_attn,wire_length_um,1.05165e+06
