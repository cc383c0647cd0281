{
  "top": "dcc_tile",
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
    "rtl/dcc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dcc_top_tb",
    "files": [
      "rtl/dcc_clamp.sv",
      "rtl/dcc_reset_sync.sv",
      "rtl/dcc_sync.sv",
      "rtl/dcc_top_control.sv",
      "rtl/dcc_top_input.sv",
      "rtl/dcc_top_merge.sv",
      "rtl/dcc_top_output.sv",
      "rtl/dcc_top_pair.sv",
      "rtl/dcc_top_ring.sv",
      "rtl/dcc_top.sv",
      "tb/dcc_bench_pkg.sv",
      "tb/dcc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/encoder_blocks.hex",
      "tests/cases/encoder_expected.hex"
    ],
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=2",
      "+test=vectors +seed=3",
      "+test=power +seed=7",
      "+test=stress +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcc_tile/config.mk",
    "sdc": [
      "constraints/dcc_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
