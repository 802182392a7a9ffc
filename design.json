{
  "top": "retx_slice",
  "files": [
    "rtl/retx_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/release_report.sv",
    "rtl/ahb_registers.sv",
    "rtl/record_intake.sv",
    "rtl/record_banks.sv",
    "rtl/ack_buffer.sv",
    "rtl/range_walker.sv",
    "rtl/rtt_estimator.sv",
    "rtl/loss_detector.sv",
    "rtl/renumberer.sv",
    "rtl/retx_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "retx_slice_tb",
    "files": [
      "tb/retx_model.sv",
      "tb/retx_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=reset_core +seed=3",
      "+test=reset_fabric +seed=4",
      "+test=reset_both +seed=5",
      "+test=loss",
      "+test=window",
      "+test=rebuild",
      "+test=rebuild +seed=2",
      "+test=faults_fabric",
      "+test=faults_walker",
      "+test=faults_detector"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/retx_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ack64_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
