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
attn_tile-rehearsal,cell_area_um2,5020.11
attn_tile-rehearsal,core_area_um2,7670.8
attn_tile-rehearsal,die_area_um2,7750.29
attn_tile-rehearsal,excepted_endpoints,0
attn_tile-rehearsal,exceptions,2
attn_tile-rehearsal,hold_slack_ns,0.011556
attn_tile-rehearsal,period_ns,0.9375
attn_tile-rehearsal,power_mw,10.6565
attn_tile-rehearsal,setup_slack_ns,0.018217
attn_tile-rehearsal,synth_cells,23974
attn_tile-rehearsal,timed_endpoints,32172
attn_tile-rehearsal,wire_length_um,211917
sanderling_attn,bench_cycles,49711
sanderling_attn,bench_pass_cycles,16449
sanderling_attn,cell_area_um2,4549.69
sanderling_attn,core_area_um2,141615
sanderling_attn,die_area_um2,156079
sanderling_attn,excepted_endpoints,0
sanderling_attn,exceptions,2
sanderling_attn,hold_slack_ns,0.010328
sanderling_attn,period_ns,0.9375
sanderling_attn,power_mw,263.275
sanderling_attn,setup_slack_ns,0.078908
sanderling_attn,synth_cells,14390
sanderling_attn,timed_endpoints,36828
sanderling_attn,wire_length_um,1.10219e+06
sanderling_attn-pass-error,bench_cycles,49711
sanderling_attn-pass-error,bench_pass_cycles,16449
sanderling_attn-pass-error,cell_area_um2,4549.69
sanderling_attn-pass-error,core_area_um2,141615
sanderling_attn-pass-error,die_area_um2,156079
sanderling_attn-pass-error,excepted_endpoints,0
sanderling_attn-pass-error,exceptions,2
sanderling_attn-pass-error,hold_slack_ns,0.010329
sanderling_attn-pass-error,period_ns,0.9375
sanderling_attn-pass-error,power_mw,263.277
sanderling_attn-pass-error,setup_slack_ns,0.078397
sanderling_attn-pass-error,synth_cells,14484
sanderling_attn-pass-error,timed_endpoints,36834
sanderling_attn-pass-error,wire_length_um,1.10256e+06
sanderling_attn-rehearsal,bench_cycles,49711
sanderling_attn-rehearsal,bench_pass_cycles,16449
sanderling_attn-rehearsal,cell_area_um2,4549.69
sanderling_attn-rehearsal,core_area_um2,141615
sanderling_attn-rehearsal,die_area_um2,156079
sanderling_attn-rehearsal,excepted_endpoints,0
sanderling_attn-rehearsal,exceptions,2
sanderling_attn-rehearsal,hold_slack_ns,0.010328
sanderling_attn-rehearsal,period_ns,0.9375
sanderling_attn-rehearsal,power_mw,263.277
sanderling_attn-rehearsal,setup_slack_ns,0.078908
sanderling_attn-rehearsal,synth_cells,14390
sanderling_attn-rehearsal,timed_endpoints,36828
sanderling_attn-rehearsal,wire_length_um,1.10224e+06
