{
  "top": "pfu",
  "files": [
    "rtl/pfu_pkg.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/profile_input.sv",
    "rtl/calibration.sv",
    "rtl/point_buffer.sv",
    "rtl/resampler.sv",
    "rtl/alignment_estimator.sv",
    "rtl/fusion.sv",
    "rtl/output_stage.sv",
    "rtl/register_port.sv",
    "rtl/register_bank.sv",
    "rtl/pfu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "reg_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pfu_tb",
    "files": ["tb/pfu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=slow_line",
      "+test=framing",
      "+test=reset",
      "+test=skew",
      "+test=recal",
      "+test=regport",
      "+test=calreset",
      "+test=regmap",
      "+test=settings",
      "+test=heights"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pfu_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pfu_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
