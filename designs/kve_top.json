{
  "top": "kve_top",
  "files": [
    "rtl/kve_pkg.sv",
    "rtl/kve_tables_pkg.sv",
    "rtl/kve_axi_registers.sv",
    "rtl/kve_bank.sv",
    "rtl/kve_bank_control.sv",
    "rtl/kve_bank_correction.sv",
    "rtl/kve_bank_exponent.sv",
    "rtl/kve_bank_ingress.sv",
    "rtl/kve_bank_maxima.sv",
    "rtl/kve_bank_operand.sv",
    "rtl/kve_bank_score.sv",
    "rtl/kve_clock_gate.sv",
    "rtl/kve_dot_array.sv",
    "rtl/kve_dot_lane.sv",
    "rtl/kve_dot_tree.sv",
    "rtl/kve_eligibility.sv",
    "rtl/kve_exp2diff.sv",
    "rtl/kve_fix_to_float.sv",
    "rtl/kve_fp32_add.sv",
    "rtl/kve_fp32_mul_bf16.sv",
    "rtl/kve_fp32_mul_to_bf16.sv",
    "rtl/kve_merge.sv",
    "rtl/kve_merge_datapath.sv",
    "rtl/kve_merge_evict.sv",
    "rtl/kve_merge_fold.sv",
    "rtl/kve_merge_names.sv",
    "rtl/kve_merge_output.sv",
    "rtl/kve_merge_queue.sv",
    "rtl/kve_merge_scores.sv",
    "rtl/kve_quantize.sv",
    "rtl/kve_recip.sv",
    "rtl/kve_regfile_128x64.sv",
    "rtl/kve_round_control.sv",
    "rtl/kve_sram_256x128.sv",
    "rtl/kve_sram_256x64.sv",
    "rtl/kve_sram_64x256.sv",
    "rtl/kve_top.sv",
    "rtl/kve_top_gating.sv",
    "rtl/kve_top_ingress.sv",
    "rtl/kve_top_newest.sv",
    "rtl/kve_top_output.sv",
    "rtl/kve_top_query.sv",
    "rtl/kve_top_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kve_tb",
    "files": [
      "tb/kve_tb_pkg.sv",
      "tb/kve_tb_monitor.sv",
      "tb/kve_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=stalls +seed=2",
      "+test=tiles1",
      "+test=masked",
      "+test=extremes,carries",
      "+test=backtoback,ahead,ahead_list,ahead_boundary",
      "+test=reset_core +seed=3",
      "+test=reset_axi +seed=4",
      "+test=reset_both +seed=5",
      "+test=axi,many_names +seed=6",
      "+test=wake",
      "+test=newest",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kve_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "kve_bank",
    "kve_merge"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kve_top/config.mk",
    "sdc": [
      "constraints/kve_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "array_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ]
}
