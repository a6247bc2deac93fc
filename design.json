{
  "top": "pic_top",
  "files": [
    "rtl/pic_pkg.sv",
    "rtl/pic_clock_gate.sv",
    "rtl/pic_sync.sv",
    "rtl/pic_reset_sync.sv",
    "rtl/pic_sram_2p_256x16.sv",
    "rtl/engine_code_gen.sv",
    "rtl/engine_rotator.sv",
    "rtl/engine_bank.sv",
    "rtl/engine_lane.sv",
    "rtl/engine_energy.sv",
    "rtl/engine_symbol.sv",
    "rtl/engine_stream.sv",
    "rtl/engine_sequencer.sv",
    "rtl/pic_engine.sv",
    "rtl/pic_tanh_pkg.sv",
    "rtl/pic_sram_1p_256x48.sv",
    "rtl/pic_sram_1p_256x64.sv",
    "rtl/pic_sram_1p_64x64.sv",
    "rtl/top_fe_ingest.sv",
    "rtl/top_res_egress.sv",
    "rtl/top_rake_in.sv",
    "rtl/top_finger_table.sv",
    "rtl/top_symbol_store.sv",
    "rtl/top_user_table.sv",
    "rtl/top_window_queue.sv",
    "rtl/top_dec_out.sv",
    "rtl/top_apb.sv",
    "rtl/top_weights.sv",
    "rtl/top_code_jump.sv",
    "rtl/top_carry_table.sv",
    "rtl/top_decision.sv",
    "rtl/top_combiner.sv",
    "rtl/top_scheduler.sv",
    "rtl/top_core.sv",
    "rtl/pic_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pic_tb",
    "files": [
      "tb/pic_port_checker.sv",
      "tb/pic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +case=replace",
      "+test=core_reset",
      "+test=apb_core_reset +case=returns",
      "+test=apb_reset +case=nouser",
      "+test=tables +case=moving",
      "+test=edges",
      "+test=edges2",
      "+test=lowsf",
      "+test=mixsf",
      "+test=small +then=spread",
      "+test=window_pairing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pic_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "pic_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pic_top/config.mk",
    "sdc": [
      "constraints/pic_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
