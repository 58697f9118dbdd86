{
  "top": "intra_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_32x46.sv",
    "rtl/common/synchronizer.sv",
    "rtl/engine/above_transfer.sv",
    "rtl/engine/cclm_extremes.sv",
    "rtl/engine/cclm_slope.sv",
    "rtl/engine/command_frontend.sv",
    "rtl/engine/interpolation_filter.sv",
    "rtl/engine/intra_engine.sv",
    "rtl/engine/luma_downsample.sv",
    "rtl/engine/mip_weights.sv",
    "rtl/engine/mode_decode.sv",
    "rtl/engine/output_stage.sv",
    "rtl/engine/prediction_array.sv",
    "rtl/engine/prediction_lane.sv",
    "rtl/engine/reconstruct.sv",
    "rtl/engine/reference_fetch.sv",
    "rtl/engine/reference_window.sv",
    "rtl/engine/region_scheduler.sv",
    "rtl/engine/stream_fifo.sv",
    "rtl/top/above_line_arbiter.sv",
    "rtl/top/above_line_store.sv",
    "rtl/top/ahb_registers.sv",
    "rtl/top/config_crossing.sv",
    "rtl/top/intra_top.sv",
    "rtl/top/port_gate.sv",
    "rtl/top/port_slice.sv",
    "rtl/top/row_interlock.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "intra_top_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/command_driver.sv",
      "tb/reconstruction_checker.sv",
      "tb/ahb_master.sv",
      "tb/intra_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=interlock",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=backpressure",
      "+test=block_rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/intra_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram_32x46",
    "intra_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/intra_top.tcl",
    "sdc": [
      "constraints/intra_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
