{
  "top": "ldpc_dec",
  "files": [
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
    "rtl/ldpc_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.299,
      "target_ns": 7.299
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldpc_dec_tb",
    "files": [
      "tb/ldpc_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ldpc_dec"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=converge",
      "+test=max_iter",
      "+test=limit4",
      "+test=limit1",
      "+test=saturate",
      "+test=syndrome",
      "+test=backpressure",
      "+test=reset",
      "+test=iter_change",
      "+test=stop_drops_reads",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/bukoba_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ldpc_dec/config.mk",
    "sdc": [
      "constraints/ldpc_dec.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
