{
  "top": "dcc_top",
  "files": [
    "rtl/dcc_clock_gate.sv",
    "rtl/dcc_tile_compact.sv",
    "rtl/dcc_tile_fetch.sv",
    "rtl/dcc_tile_offset.sv",
    "rtl/dcc_tile_compress.sv",
    "rtl/dcc_tile_packer.sv",
    "rtl/dcc_tile_raw.sv",
    "rtl/dcc_tile_result.sv",
    "rtl/dcc_tile_dedup.sv",
    "rtl/dcc_tile_med.sv",
    "rtl/dcc_tile_sign.sv",
    "rtl/dcc_tile_row.sv",
    "rtl/dcc_tile_width.sv",
    "rtl/dcc_tile.sv",
    "rtl/dcc_clamp.sv",
    "rtl/dcc_reset_sync.sv",
    "rtl/dcc_sync.sv",
    "rtl/dcc_top_control.sv",
    "rtl/dcc_top_input.sv",
    "rtl/dcc_top_merge.sv",
    "rtl/dcc_top_output.sv",
    "rtl/dcc_top_pair.sv",
    "rtl/dcc_top_ring.sv",
    "rtl/dcc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dcc_top_tb",
    "files": [
      "tb/dcc_bench_pkg.sv",
      "tb/dcc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/encoder_blocks.hex",
      "tests/cases/encoder_expected.hex"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=2",
      "+test=vectors +seed=3",
      "+test=core_reset +seed=4",
      "+test=ring_reset +seed=5",
      "+test=mode_switch +seed=6",
      "+test=power +seed=7",
      "+test=bypass +seed=8",
      "+test=stress +seed=9",
      "+test=stress +seed=10",
      "+test=meetings +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcc_model.py",
  "macros": [
    "dcc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcc_top/config.mk",
    "sdc": [
      "constraints/dcc_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
