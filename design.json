{
  "top": "glaze_brx",
  "files": [
    "rtl/brx_sync.sv",
    "rtl/brx_reset_sync.sv",
    "rtl/brx_clock_gate.sv",
    "rtl/brx_sram.sv",
    "rtl/glaze_brx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "rx_clk", "period_ns": 6.975, "target_ns": 6.975},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rx_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "glaze_brx_tb", "files": ["tb/glaze_brx_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 30, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=profiles", "+test=erasure", "+test=detector", "+test=midwrite", "+test=coef", "+test=rxreset", "+test=cfgreset", "+test=overflow", "+test=stall"]},
  "spec": "doc/plan.rst",
  "model": "model/brx_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/glaze_brx.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
