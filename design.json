{
  "top": "ddu_top",
  "files": [
    "rtl/ddu_pkg.sv",
    "rtl/ddu_sync.sv",
    "rtl/ddu_clock_gate.sv",
    "rtl/ddu_sram_bank.sv",
    "rtl/ddu_ring_segment.sv",
    "rtl/ddu_bist.sv",
    "rtl/ddu_skid_buffer.sv",
    "rtl/ddu_input_stage.sv",
    "rtl/ddu_front_table.sv",
    "rtl/ddu_promotion.sv",
    "rtl/ddu_tracker.sv",
    "rtl/ddu_bucket_update.sv",
    "rtl/ddu_bank_port.sv",
    "rtl/ddu_bank_pipeline.sv",
    "rtl/ddu_slice_control.sv",
    "rtl/ddu_slice.sv",
    "rtl/ddu_reset_sync.sv",
    "rtl/ddu_hash.sv",
    "rtl/ddu_beat_merge.sv",
    "rtl/ddu_ingress.sv",
    "rtl/ddu_ingress_queue.sv",
    "rtl/ddu_crossbar.sv",
    "rtl/ddu_output_queue.sv",
    "rtl/ddu_merger.sv",
    "rtl/ddu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddu_tb",
    "files": [
      "tb/fakeram_256x128.sv",
      "tb/ddu_tb_scoreboard.sv",
      "tb/ddu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/batches.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hot",
      "+test=latency",
      "+test=promotion",
      "+test=batches",
      "+test=resets",
      "+test=ring",
      "+test=bist",
      "+test=sustained +seed=1",
      "+test=sustained +seed=2",
      "+test=sustained +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddu_ref.py",
  "macros": [
    "fakeram_256x128",
    "ddu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddu_top/config.mk",
    "sdc": [
      "constraints/ddu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uniform_keys_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA network interface IP core with Linux support"
    ]
  }
}
