{
  "top": "grouse_mle",
  "files": [
    "rtl/mle_pkg.sv",
    "rtl/mle_hash_pkg.sv",
    "rtl/mle_background.sv",
    "rtl/mle_config.sv",
    "rtl/mle_control.sv",
    "rtl/mle_count.sv",
    "rtl/mle_event_fifo.sv",
    "rtl/mle_forward.sv",
    "rtl/mle_hash.sv",
    "rtl/mle_hit_select.sv",
    "rtl/mle_learn.sv",
    "rtl/mle_mailbox_rx.sv",
    "rtl/mle_mailbox_tx.sv",
    "rtl/mle_request.sv",
    "rtl/mle_reset_sync.sv",
    "rtl/mle_ring_node.sv",
    "rtl/mle_scheduler.sv",
    "rtl/mle_sram_256x32.sv",
    "rtl/mle_sram_512x16.sv",
    "rtl/mle_sram_512x64.sv",
    "rtl/mle_sweep.sv",
    "rtl/mle_sync.sv",
    "rtl/mle_way_slice.sv",
    "rtl/grouse_mle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "grouse_mle_tb",
    "files": [
      "tb/mle_tb_pkg.sv",
      "tb/grouse_mle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=forward",
      "+test=learn",
      "+test=counts_parity",
      "+test=ring",
      "+test=hazards",
      "+test=aging_flush",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=workload",
      "+test=sweep",
      "+test=sweep_pass",
      "+test=row_lock"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mle_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grouse_mle_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}