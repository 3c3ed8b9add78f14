{
  "top": "l1d",
  "files": [
    "rtl/l1d_sync.sv",
    "rtl/l1d_reset_sync.sv",
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_sram_512x64.sv",
    "rtl/l1d_sram_256x64.sv",
    "rtl/l1d_sram_256x48.sv",
    "rtl/l1d_ring.sv",
    "rtl/l1d_ring_sync.sv",
    "rtl/l1d_read_bank.sv",
    "rtl/l1d_array_ctrl.sv",
    "rtl/l1d_load_pipe.sv",
    "rtl/l1d_store_buffer.sv",
    "rtl/l1d_fill_buffer.sv",
    "rtl/l1d_writeback_buffer.sv",
    "rtl/l1d_snoop.sv",
    "rtl/l1d_race_tracker.sv",
    "rtl/l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.70, "target_ns": 8.70},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "l1d_tb",
    "files": ["tb/l1d_ref_model.sv", "tb/l1d_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=races",
      "+test=ordering",
      "+test=fills",
      "+test=aliases",
      "+test=ring",
      "+test=errors",
      "+test=resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/l1d_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/l1d_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
