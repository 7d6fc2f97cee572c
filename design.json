{
  "top": "lemongrass_tcon",
  "files": [
    "rtl/tcon_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/bit_sync.sv",
    "rtl/gray_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/header_ecc.sv",
    "rtl/link_descrambler.sv",
    "rtl/link_parser.sv",
    "rtl/link_rx.sv",
    "rtl/update_packer.sv",
    "rtl/update_fifo.sv",
    "rtl/frame_sram.sv",
    "rtl/frame_memory.sv",
    "rtl/mbist_engine.sv",
    "rtl/mbist.sv",
    "rtl/refresh_timing.sv",
    "rtl/scanout.sv",
    "rtl/config_sync.sv",
    "rtl/status_sync.sv",
    "rtl/reg_ring.sv",
    "rtl/core_status.sv",
    "rtl/core_reset_ctrl.sv",
    "rtl/tcon_core.sv",
    "rtl/lemongrass_tcon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CLK",
      "period_ns": 11.765,
      "target_ns": 11.765
    },
    {
      "port": "LCLK",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "RCLK",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "RST_N",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tcon_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tcon_model.sv",
      "tb/tcon_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=link_sleep",
      "+test=core_reset",
      "+test=link_reset",
      "+test=ring_reset",
      "+test=narrow_columns",
      "+test=clipping",
      "+test=link_errors",
      "+test=refresh",
      "+test=early_transport",
      "+test=chip_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tcon_model.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}