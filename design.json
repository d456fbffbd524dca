{
  "top": "egr_chip",
  "files": [
    "rtl/cdc_fifo.sv",
    "rtl/cfg_ctrl.sv",
    "rtl/clk_gate.sv",
    "rtl/clock_ctrl.sv",
    "rtl/egr_chip.sv",
    "rtl/egr_core.sv",
    "rtl/elig_array.sv",
    "rtl/elig_select_tree.sv",
    "rtl/elig_victim_tree.sv",
    "rtl/frame_buffer.sv",
    "rtl/host_rx.sv",
    "rtl/ingress.sv",
    "rtl/policer.sv",
    "rtl/policer_command_fifo.sv",
    "rtl/policer_event_fifo.sv",
    "rtl/queue_mgr.sv",
    "rtl/rmii_tx.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_cell.sv",
    "rtl/timebase.sv",
    "rtl/tt_integration.sv",
    "rtl/tt_window_track.sv",
    "rtl/tx_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "io_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "io_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "egr_tb",
    "files": [
      "tb/egr_model.sv",
      "tb/egr_rmii_monitor.sv",
      "tb/egr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=capacity",
      "+test=config",
      "+test=policer",
      "+test=windows",
      "+test=resets",
      "+test=wrap",
      "+test=same_link",
      "+test=backlog",
      "+test=displace"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/egr_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/egr_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
