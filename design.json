{
  "top": "bukoba_rx",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/clk_gate.sv",
    "rtl/operand_gate.sv",
    "rtl/sched_rom.sv",
    "rtl/cn_scale.sv",
    "rtl/cn_lane.sv",
    "rtl/shift_fwd.sv",
    "rtl/shift_inv.sv",
    "rtl/layer_ctrl.sv",
    "rtl/write_ctrl.sv",
    "rtl/check_ctrl.sv",
    "rtl/dec_ctrl.sv",
    "rtl/dec_load.sv",
    "rtl/syndrome_map.sv",
    "rtl/stop_check.sv",
    "rtl/dec_unload.sv",
    "rtl/ldpc_dec.sv",
    "rtl/crossing_reset.sv",
    "rtl/handshake_send.sv",
    "rtl/handshake_receive.sv",
    "rtl/fe_rx.sv",
    "rtl/llr_fifo.sv",
    "rtl/cfg_sync.sv",
    "rtl/stat_sync.sv",
    "rtl/apb_regs.sv",
    "rtl/deint.sv",
    "rtl/cw_deal.sv",
    "rtl/cw_collect.sv",
    "rtl/bukoba_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "clk_fe",
      "period_ns": 8.012,
      "target_ns": 8.012
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bukoba_rx_tb",
    "files": [
      "tb/bukoba_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bukoba_rx"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=format",
      "+test=phase45",
      "+test=truncate",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=reset_apb",
      "+test=reset_all",
      "+test=mac_stall",
      "+test=iter_change"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/bukoba_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ldpc_dec"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bukoba_rx/config.mk",
    "sdc": [
      "constraints/bukoba_rx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_codeword",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
