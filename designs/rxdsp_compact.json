{
  "top": "rxdsp",
  "files": [
    "rtl/rxdsp_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/tile_control.sv",
    "rtl/tile_corr.sv",
    "rtl/tile_demap.sv",
    "rtl/tile_demap_pair.sv",
    "rtl/tile_dfe_loop.sv",
    "rtl/tile_dfe_spec.sv",
    "rtl/tile_ffe.sv",
    "rtl/tile_ffe_csa.sv",
    "rtl/tile_input.sv",
    "rtl/tile_output.sv",
    "rtl/tile_slice.sv",
    "rtl/tile_spec_pair.sv",
    "rtl/rxdsp_tile.sv",
    "rtl/top_adc_capture.sv",
    "rtl/top_coef_link.sv",
    "rtl/top_corr_sum.sv",
    "rtl/top_feeder.sv",
    "rtl/top_readback.sv",
    "rtl/top_regs.sv",
    "rtl/top_snap_link.sv",
    "rtl/top_timing_recovery.sv",
    "rtl/rxdsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxdsp_tb",
    "files": [
      "tb/rxdsp_model_pkg.sv",
      "tb/rxdsp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rates +seed=2",
      "+test=impulse +seed=3",
      "+test=formats +seed=4",
      "+test=commits +seed=5",
      "+test=resets +seed=6",
      "+test=crossings +seed=7",
      "+test=scan +seed=8",
      "+test=registers +seed=9",
      "+test=snapshot_reset +seed=10",
      "+test=reset_ready +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rxdsp_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "rxdsp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxdsp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation of Integer Recursive Digital Filters without Multipliers on FPGA",
      "Method of the Digital Filter Design using VHDL"
    ]
  }
}
