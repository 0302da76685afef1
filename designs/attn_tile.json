{
    "top": "attn_tile",
    "files": [
        "rtl/attn_tile.v",
        "rtl/tile_accumulator.v",
        "rtl/tile_accumulator_lane.v",
        "rtl/tile_dot.v",
        "rtl/tile_exp2_table.v",
        "rtl/tile_maximum.v",
        "rtl/tile_probability.v",
        "rtl/tile_pv_lane.v",
        "rtl/tile_query.v",
        "rtl/tile_rescale.v",
        "rtl/tile_result_bank.v",
        "rtl/tile_row_sum.v",
        "rtl/tile_saturating_add.v",
        "rtl/tile_score_buffer.v",
        "rtl/tile_score_scale.v",
        "rtl/tile_value_scales.v",
        "rtl/clock_gate.v"
    ],
    "inc": [],
    "clocks": [{"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375}],
    "reset": {"port": "rst_n", "active": "low", "sync": true},
    "bench": {
        "top": "tile_tb",
        "files": ["tb/cells/ICGx1_ASAP7_75t_R.v", "tb/attn_ref_pkg.sv", "tb/tile_tb.sv"],
        "inc": [],
        "data": [],
        "seconds": 10,
        "plusargs": [
            "+test=directed",
            "+test=scales",
            "+test=query_scale",
            "+test=maximum",
            "+test=mask",
            "+test=saturation",
            "+test=unload",
            "+test=reset +seed=1",
            "+test=reset +seed=2 +junk=1",
            "+test=random +seed=1",
            "+test=random +seed=2 +junk=1",
            "+test=random +seed=3 +junk=1 +cycles=80000"
        ]
    },
    "spec": "doc/interface.rst",
    "model": "model/attn_ref.py",
    "macros": [],
    "platform": "asap7",
    "flow": {"config": "flow/flow.mk", "sdc": ["constraints/attn_tile.func.sdc", "constraints/attn_tile.shift.sdc"]},
    "goal": null,
    "lineage": {"kind": "own", "documents": []}
}
