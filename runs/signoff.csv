name,figure,value
attn_tile,cell_area_um2,5020.11
attn_tile,core_area_um2,7670.8
attn_tile,die_area_um2,7750.29
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.011556
attn_tile,period_ns,0.9375
attn_tile,power_mw,10.6556
attn_tile,setup_slack_ns,0.018217
attn_tile,synth_cells,23974
attn_tile,timed_endpoints,32172
attn_tile,wire_length_um,211865
sanderling_attn,bench_cycles,49711
sanderling_attn,bench_pass_cycles,16449
sanderling_attn,cell_area_um2,4575.6
sanderling_attn,core_area_um2,141615
sanderling_attn,die_area_um2,156079
sanderling_attn,excepted_endpoints,0
sanderling_attn,exceptions,2
sanderling_attn,hold_slack_ns,0.010263
sanderling_attn,period_ns,0.9375
sanderling_attn,power_mw,263.744
sanderling_attn,setup_slack_ns,0.07463
sanderling_attn,synth_cells,14390
sanderling_attn,timed_endpoints,36828
sanderling_attn,wire_length_um,1.10539e+06
