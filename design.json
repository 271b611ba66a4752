{
  "top": "maesteg_frm",
  "files": [
    "rtl/frm_sram_256x32.sv",
    "rtl/frm_sram_256x48.sv",
    "rtl/frm_sram_64x64.sv",
    "rtl/frm_clock_gate.sv",
    "rtl/frm_sync.sv",
    "rtl/frm_reset_sync.sv",
    "rtl/frm_ring_node.sv",
    "rtl/frm_regs.sv",
    "rtl/frm_sequencer.sv",
    "rtl/frm_stimulus.sv",
    "rtl/frm_capture.sv",
    "rtl/frm_accumulator.sv",
    "rtl/frm_prefix_adder.sv",
    "rtl/frm_goertzel_lane.sv",
    "rtl/frm_goertzel_bank.sv",
    "rtl/frm_tone_table.sv",
    "rtl/frm_result_store.sv",
    "rtl/maesteg_frm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "maesteg_frm_tb",
    "files": [
      "tb/maesteg_frm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=gaps",
      "+test=edge_bins",
      "+test=passes",
      "+test=loopback",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_crossing",
      "+test=reset_random +seed=7",
      "+test=ring",
      "+test=collisions"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/frm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/maesteg_frm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_analysis_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
