{
  "top": "dp_bam",
  "files": [
    "rtl/bam_sync.sv",
    "rtl/bam_reset_sync.sv",
    "rtl/bam_clock_gate.sv",
    "rtl/bam_sram_256x64.sv",
    "rtl/bam_ingress.sv",
    "rtl/bam_credit.sv",
    "rtl/bam_buffer.sv",
    "rtl/bam_repacer.sv",
    "rtl/bam_link_fifo.sv",
    "rtl/bam_bwmgr.sv",
    "rtl/bam_regs.sv",
    "rtl/bam_ahb.sv",
    "rtl/bam_clock_ctrl.sv",
    "rtl/dp_bam.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "dp0_clk", "period_ns": 2.469, "target_ns": 2.469},
    {"port": "dp1_clk", "period_ns": 2.469, "target_ns": 2.469},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "dp0_rst_n", "active": "low", "sync": false},
    {"port": "dp1_rst_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "dp_bam_tb",
    "files": ["tb/dp_bam_tb_pkg.sv", "tb/dp_bam_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lane_drop",
      "+test=bank_conflict",
      "+test=wake",
      "+test=credits+credit_fault",
      "+test=reset_core",
      "+test=reset_link",
      "+test=link_first_access",
      "+test=reset_ahb",
      "+test=registers",
      "+test=errors",
      "+test=shared_hopid+shared_hopid_join+link_gaps"
    ]
  },
  "macros": ["fakeram_256x64"],
  "spec": "doc/spec.rst",
  "model": "model/dp_bam_model.py",
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_link_words_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
