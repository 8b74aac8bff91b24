{
  "top": "mce_lane",
  "files": [
    "rtl/mce_seq_pkg.sv",
    "rtl/mce_clock_gate.sv",
    "rtl/mce_sram_bank.sv",
    "rtl/mce_rng.sv",
    "rtl/mce_icdf_table.sv",
    "rtl/mce_icdf.sv",
    "rtl/mce_fma.sv",
    "rtl/mce_func_table.sv",
    "rtl/mce_func.sv",
    "rtl/mce_seq.sv",
    "rtl/mce_state.sv",
    "rtl/mce_payoff.sv",
    "rtl/mce_lane_ctrl.sv",
    "rtl/mce_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mce_top_tb",
    "files": [
      "rtl/mce_sync.sv",
      "rtl/mce_job_seq.sv",
      "rtl/mce_bcast.sv",
      "rtl/mce_seed.sv",
      "rtl/mce_reduce.sv",
      "rtl/mce_result.sv",
      "rtl/mce_csr.sv",
      "rtl/mce_csr_cdc.sv",
      "rtl/mce_core_regs.sv",
      "rtl/mce_top.sv",
      "model/mce_table_pkg.sv",
      "model/mce_num_pkg.sv",
      "model/mce_model_pkg.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/mce_tb_pkg.sv",
      "tb/mce_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=registers",
      "+test=rejects",
      "+test=branches",
      "+test=index",
      "+test=backpressure +seed=3",
      "+test=core_reset +seed=4",
      "+test=reg_reset +seed=5",
      "+test=both_resets +seed=6",
      "+test=access_resets +seed=7",
      "+test=random +seed=1",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mce_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mce_lane/config.mk",
    "sdc": [
      "constraints/mce_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_path_steps_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
