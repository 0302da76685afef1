{
  "top": "sanderling_attn",
  "files": [
    "build/eco/source/rtl/attn_tile.v",
    "build/eco/source/rtl/clock_gate.v",
    "build/eco/source/rtl/sanderling_attn.v",
    "build/eco/source/rtl/tile_accumulator.v",
    "build/eco/source/rtl/tile_accumulator_lane.v",
    "build/eco/source/rtl/tile_dot.v",
    "build/eco/source/rtl/tile_exp2_table.v",
    "build/eco/source/rtl/tile_maximum.v",
    "build/eco/source/rtl/tile_probability.v",
    "build/eco/source/rtl/tile_pv_lane.v",
    "build/eco/source/rtl/tile_query.v",
    "build/eco/source/rtl/tile_rescale.v",
    "build/eco/source/rtl/tile_result_bank.v",
    "build/eco/source/rtl/tile_row_sum.v",
    "build/eco/source/rtl/tile_saturating_add.v",
    "build/eco/source/rtl/tile_score_buffer.v",
    "build/eco/source/rtl/tile_score_scale.v",
    "build/eco/source/rtl/tile_value_scales.v",
    "build/eco/source/rtl/top_broadcast_source.v",
    "build/eco/source/rtl/top_centre.v",
    "build/eco/source/rtl/top_decode.v",
    "build/eco/source/rtl/top_result_fifo.v",
    "build/eco/source/rtl/top_sequencer.v",
    "build/eco/source/rtl/top_sequencer_relay.v",
    "build/eco/source/rtl/top_side_stage.v",
    "build/eco/source/rtl/top_stream_input.v",
    "build/eco/source/rtl/top_unload.v",
    "build/eco/source/rtl/top_value_delay.v",
    "build/eco/source/rtl/top_west_stage.v",
    "build/eco/source/rtl/top_west_strip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "engine_tb",
    "files": [
      "build/eco/source/tb/cells/ICGx1_ASAP7_75t_R.v",
      "build/eco/source/tb/attn_ref_pkg.sv",
      "build/eco/source/tb/engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=scales",
      "+test=query_scale",
      "+test=gaps",
      "+test=reset",
      "+test=errors",
      "+test=heads",
      "+test=enable",
      "+test=workload",
      "+test=vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/source/model/attn_ref.py",
  "macros": ["attn_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sanderling_attn.func.sdc",
      "constraints/sanderling_attn.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
