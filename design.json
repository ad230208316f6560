{
  "top": "lect_top",
  "files": [
    "rtl/lect_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/channel_bank.sv",
    "rtl/accumulator_bank.sv",
    "rtl/ring_ram.sv",
    "rtl/fifo_ram.sv",
    "rtl/label_table.sv",
    "rtl/channel_table.sv",
    "rtl/accumulator.sv",
    "rtl/closer.sv",
    "rtl/plane_engine.sv",
    "rtl/cluster_cuts.sv",
    "rtl/plane_fifo.sv",
    "rtl/ingress.sv",
    "rtl/coincidence.sv",
    "rtl/burst_counter.sv",
    "rtl/output_arbiter.sv",
    "rtl/output_fifo.sv",
    "rtl/lect_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "link_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lect_tb",
    "files": [
      "tb/link_monitor.sv",
      "tb/lect_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=merges",
      "+test=labels",
      "+test=core_reset",
      "+test=link_reset",
      "+test=backpressure",
      "+test=config",
      "+test=burst",
      "+test=jump",
      "+test=channels",
      "+test=coincidence",
      "+test=gap_change"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lect_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lect_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA Co-processor for the ALICE High Level Trigger"
    ]
  }
}
