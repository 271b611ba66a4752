{
  "top": "maesteg_frm",
  "files": [
    "build/eco/src/rtl/frm_sram_256x32.sv",
    "build/eco/src/rtl/frm_sram_256x48.sv",
    "build/eco/src/rtl/frm_sram_64x64.sv",
    "build/eco/src/rtl/frm_clock_gate.sv",
    "build/eco/src/rtl/frm_sync.sv",
    "build/eco/src/rtl/frm_reset_sync.sv",
    "build/eco/src/rtl/frm_ring_node.sv",
    "build/eco/src/rtl/frm_regs.sv",
    "build/eco/src/rtl/frm_sequencer.sv",
    "build/eco/src/rtl/frm_stimulus.sv",
    "build/eco/src/rtl/frm_capture.sv",
    "build/eco/src/rtl/frm_accumulator.sv",
    "build/eco/src/rtl/frm_prefix_adder.sv",
    "build/eco/src/rtl/frm_goertzel_lane.sv",
    "build/eco/src/rtl/frm_goertzel_bank.sv",
    "build/eco/src/rtl/frm_tone_table.sv",
    "build/eco/src/rtl/frm_result_store.sv",
    "build/eco/src/rtl/maesteg_frm.sv"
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
      "build/eco/src/tb/maesteg_frm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back +then=overlap",
      "+test=gaps +then=per_step",
      "+test=edge_bins +then=saturation",
      "+test=passes +then=limits",
      "+test=loopback",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_crossing",
      "+test=reset_random +seed=7",
      "+test=ring",
      "+test=collisions +then=overflow"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/frm_model.py",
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
