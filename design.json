{
  "top": "sce",
  "files": [
    "rtl/sce_sram_256x64.sv",
    "rtl/sce_sram_256x32.sv",
    "rtl/sce_sram_256x128.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_sync.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_cfg.sv",
    "rtl/sce_sequencer.sv",
    "rtl/sce_act_unpack.sv",
    "rtl/sce_wgt_unpack.sv",
    "rtl/sce_fetch.sv",
    "rtl/sce_lane.sv",
    "rtl/sce_requant.sv",
    "rtl/sce_out_pack.sv",
    "rtl/sce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sce_tb",
    "files": ["tb/sce_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +cfg_period_ns=10.37",
      "+test=back_to_back +cfg_phase_ns=3.45",
      "+test=short_pass",
      "+test=backpressure",
      "+test=errors",
      "+test=next_job_errors +cfg_period_ns=20",
      "+test=core_reset",
      "+test=core_reset +cfg_period_ns=4.002",
      "+test=cfg_reset +cfg_phase_ns=3.55",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sce_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/sce_func.sdc"]},
  "goal": {"figure": "bench_matched_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "AccelTran: A Sparsity-Aware Accelerator for Dynamic Inference with Transformers",
    "An Efficient Hardware Accelerator for Sparse Transformer Neural Networks",
    "Dynasparse: Accelerating GNN Inference through Dynamic Sparsity Exploitation"
  ]}
}
