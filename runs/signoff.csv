name,figure,value
attn_tile,cell_area_um2,5035.47
attn_tile,core_area_um2,7670.8
attn_tile,die_area_um2,7750.29
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.012065
attn_tile,period_ns,0.9375
attn_tile,power_mw,10.7805
attn_tile,setup_slack_ns,0.018241
attn_tile,synth_cells,23974
attn_tile,timed_endpoints,32092
attn_tile,wire_length_um,213581
sanderling_attn,bench_cycles,49711
sanderling_attn,bench_pass_cycles,16449
sanderling_attn,cell_area_um2,4360.28
sanderling_attn,core_area_um2,141615
sanderling_attn,die_area_um2,156079
sanderling_attn,excepted_endpoints,0
sanderling_attn,exceptions,2
sanderling_attn,hold_slack_ns,0.010608
sanderling_attn,period_ns,0.9375
sanderling_attn,power_mw,266.73
sanderling_attn,setup_slack_ns,0.035849
sanderling_attn,synth_cells,14390
sanderling_attn,timed_endpoints,36508
sanderling_attn,wire_length_um,1.0843e+06
