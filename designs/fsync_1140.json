{
  "top": "fsync",
  "files": [
    "rtl/ldpc_matrix_pkg.sv",
    "rtl/cfg_fifo.sv",
    "rtl/cfg_path_reset.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/hold_buffer.sv",
    "rtl/hunt_scorer.sv",
    "rtl/memory_clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_capture.sv",
    "rtl/snapshot_store.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_64x28.sv",
    "rtl/sync_cell.sv",
    "rtl/sync_hunter.sv",
    "rtl/syndrome_check.sv",
    "rtl/syndrome_count.sv",
    "rtl/syndrome_csa.sv",
    "rtl/syndrome_rotate.sv",
    "rtl/tap_engine.sv",
    "rtl/word_aligner.sv",
    "rtl/fsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "wclk",
      "period_ns": 0.8768,
      "target_ns": 0.8768
    },
    {
      "port": "fclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "sclk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "wrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsync_tb",
    "files": [
      "tb/fsync_case_pkg.sv",
      "tb/fsync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=hunt",
      "+test=lockloss",
      "+test=restore",
      "+test=losshold",
      "+test=regs",
      "+test=reset_wclk",
      "+test=reset_fclk",
      "+test=reset_both",
      "+test=reset_traffic"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fsync_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bits_per_cycle",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
