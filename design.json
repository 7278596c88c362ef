{
  "top": "ixora_pru",
  "files": [
    "rtl/pru_pkg.sv",
    "rtl/ixora_pru.sv",
    "rtl/pru_acc_lane.sv",
    "rtl/pru_accumulator.sv",
    "rtl/pru_bist.sv",
    "rtl/pru_bist_link.sv",
    "rtl/pru_clock_gate.sv",
    "rtl/pru_clock_mux.sv",
    "rtl/pru_depth_bound.sv",
    "rtl/pru_fma.sv",
    "rtl/pru_fma_lzc.sv",
    "rtl/pru_fma_multiplier.sv",
    "rtl/pru_io_record_merge.sv",
    "rtl/pru_loader.sv",
    "rtl/pru_pass_ctrl.sv",
    "rtl/pru_problem_ctrl.sv",
    "rtl/pru_proj_multiplier.sv",
    "rtl/pru_proj_normalize.sv",
    "rtl/pru_proj_reciprocal.sv",
    "rtl/pru_projection.sv",
    "rtl/pru_record_set.sv",
    "rtl/pru_reset_sync.sv",
    "rtl/pru_result_store.sv",
    "rtl/pru_robust_divider.sv",
    "rtl/pru_robust_log_table.sv",
    "rtl/pru_robust_multiplier.sv",
    "rtl/pru_robust_sqrt.sv",
    "rtl/pru_robust_square.sv",
    "rtl/pru_robust_weight.sv",
    "rtl/pru_solver.sv",
    "rtl/pru_solver_constants.sv",
    "rtl/pru_solver_rom.sv",
    "rtl/pru_sram_256x128.sv",
    "rtl/pru_sram_256x64.sv",
    "rtl/pru_stream_in.sv",
    "rtl/pru_stream_out.sv",
    "rtl/pru_sync.sv",
    "rtl/pru_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ixora_pru_tb",
    "files": [
      "tb/pru_tb_pkg.sv",
      "tb/pru_axis_source.sv",
      "tb/pru_axis_sink.sv",
      "tb/pru_tap_driver.sv",
      "tb/ixora_pru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_tap",
      "+test=reset_both +seed=1",
      "+test=handshake",
      "+test=bist",
      "+test=tap +tap_shift",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/make_cases.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
