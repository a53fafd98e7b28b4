{
  "top": "conch_demod",
  "files": [
    "rtl/conch_coeffs_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/deskew_buffer.sv",
    "rtl/branch_pair.sv",
    "rtl/synth_bank.sv",
    "rtl/matched_filter.sv",
    "rtl/farrow_basis.sv",
    "rtl/farrow_horner.sv",
    "rtl/gardner_detector.sv",
    "rtl/timing_loop.sv",
    "rtl/timing_recovery.sv",
    "rtl/carrier_recovery.sv",
    "rtl/symbol_buffer.sv",
    "rtl/reg_bridge.sv",
    "rtl/cfg_regs.sv",
    "rtl/conch_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.121, "target_ns": 12.121},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "conch_demod_tb",
    "files": ["tb/conch_demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=deskew_a",
      "+test=deskew_b",
      "+test=deskew_c",
      "+test=deskew_r +also=reset_stale",
      "+test=min_latency",
      "+test=late_start",
      "+test=ceiling",
      "+test=rate_step +also=pause",
      "+test=resets",
      "+test=config",
      "+test=startup"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/conch_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
