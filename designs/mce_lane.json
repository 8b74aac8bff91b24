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
  "clocks": [{"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/mce_lane/config.mk", "sdc": ["constraints/mce_lane.sdc"]},
  "goal": {"figure": "bench_path_steps_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
