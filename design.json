{
  "top": "glaze_brx",
  "files": [
    "rtl/brx_sync.sv",
    "rtl/brx_reset_sync.sv",
    "rtl/brx_clock_gate.sv",
    "rtl/brx_sram.sv",
    "rtl/brx_frame_counter.sv",
    "rtl/brx_coef_bank.sv",
    "rtl/brx_delay_line.sv",
    "rtl/brx_acc_adder.sv",
    "rtl/brx_term_adder.sv",
    "rtl/brx_part_multiplier.sv",
    "rtl/brx_mac_lane.sv",
    "rtl/brx_equalizer.sv",
    "rtl/brx_slicer.sv",
    "rtl/brx_detector.sv",
    "rtl/brx_core.sv",
    "rtl/brx_staging.sv",
    "rtl/brx_symbol_store.sv",
    "rtl/brx_packer.sv",
    "rtl/brx_output_stage.sv",
    "rtl/brx_byte_path.sv",
    "rtl/brx_chain.sv",
    "rtl/brx_responder.sv",
    "rtl/brx_regfile.sv",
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
            "plusargs": ["+test=workload", "+test=profiles", "+test=erasure", "+test=detector", "+test=midwrite", "+test=coef", "+test=rxreset", "+test=cfgreset", "+test=overflow", "+test=stall",
                         "+test=guards", "+test=adapt"]},
  "spec": "doc/plan.rst",
  "model": "model/brx_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/glaze_brx.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
