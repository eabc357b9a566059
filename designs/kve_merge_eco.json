{
  "top": "kve_merge",
  "files": [
    "build/eco/src/rtl/kve_pkg.sv",
    "build/eco/src/rtl/kve_tables_pkg.sv",
    "build/eco/src/rtl/kve_eligibility.sv",
    "build/eco/src/rtl/kve_exp2diff.sv",
    "build/eco/src/rtl/kve_fix_to_float.sv",
    "build/eco/src/rtl/kve_fp32_add.sv",
    "build/eco/src/rtl/kve_fp32_mul_bf16.sv",
    "build/eco/src/rtl/kve_fp32_mul_to_bf16.sv",
    "build/eco/src/rtl/kve_merge.sv",
    "build/eco/src/rtl/kve_merge_datapath.sv",
    "build/eco/src/rtl/kve_merge_evict.sv",
    "build/eco/src/rtl/kve_merge_fold.sv",
    "build/eco/src/rtl/kve_merge_names.sv",
    "build/eco/src/rtl/kve_merge_output.sv",
    "build/eco/src/rtl/kve_merge_queue.sv",
    "build/eco/src/rtl/kve_merge_scores.sv",
    "build/eco/src/rtl/kve_recip.sv",
    "build/eco/src/rtl/kve_regfile_128x64.sv",
    "build/eco/src/rtl/kve_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "build/eco/src/rtl/kve_axi_registers.sv",
      "build/eco/src/rtl/kve_bank.sv",
      "build/eco/src/rtl/kve_bank_control.sv",
      "build/eco/src/rtl/kve_bank_correction.sv",
      "build/eco/src/rtl/kve_bank_exponent.sv",
      "build/eco/src/rtl/kve_bank_ingress.sv",
      "build/eco/src/rtl/kve_bank_maxima.sv",
      "build/eco/src/rtl/kve_bank_operand.sv",
      "build/eco/src/rtl/kve_bank_score.sv",
      "build/eco/src/rtl/kve_clock_gate.sv",
      "build/eco/src/rtl/kve_dot_array.sv",
      "build/eco/src/rtl/kve_dot_lane.sv",
      "build/eco/src/rtl/kve_dot_tree.sv",
      "build/eco/src/rtl/kve_quantize.sv",
      "build/eco/src/rtl/kve_round_control.sv",
      "build/eco/src/rtl/kve_sram_256x128.sv",
      "build/eco/src/rtl/kve_sram_64x256.sv",
      "build/eco/src/rtl/kve_top.sv",
      "build/eco/src/rtl/kve_top_gating.sv",
      "build/eco/src/rtl/kve_top_ingress.sv",
      "build/eco/src/rtl/kve_top_newest.sv",
      "build/eco/src/rtl/kve_top_output.sv",
      "build/eco/src/rtl/kve_top_query.sv",
      "build/eco/src/rtl/kve_top_reset.sv",
      "build/eco/src/tb/kve_tb_pkg.sv",
      "build/eco/src/tb/kve_tb_monitor.sv",
      "build/eco/src/tb/kve_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=stalls +seed=2 +cases=build/eco/src/tests/cases",
      "+test=tiles1 +cases=build/eco/src/tests/cases",
      "+test=masked +cases=build/eco/src/tests/cases",
      "+test=extremes,carries +cases=build/eco/src/tests/cases",
      "+test=backtoback,ahead,ahead_list,ahead_boundary +cases=build/eco/src/tests/cases",
      "+test=reset_core +seed=3 +cases=build/eco/src/tests/cases",
      "+test=reset_axi +seed=4 +cases=build/eco/src/tests/cases",
      "+test=reset_both +seed=5 +cases=build/eco/src/tests/cases",
      "+test=axi,many_names +seed=6 +cases=build/eco/src/tests/cases",
      "+test=wake +cases=build/eco/src/tests/cases",
      "+test=newest +cases=build/eco/src/tests/cases",
      "+test=workload +cases=build/eco/src/tests/cases"
    ],
    "instance": "dut.u_merge"
  },
  "spec": "build/eco/src/doc/spec.rst",
  "model": "build/eco/src/model/kve_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kve_merge/config.mk",
    "sdc": [
      "constraints/kve_merge_func.sdc"
    ]
  },
  "goal": {
    "figure": "array_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
