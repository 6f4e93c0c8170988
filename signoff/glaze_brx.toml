# ============================================================================
# glaze_brx.toml
# Sign-off configuration of the glaze_brx macro
# ============================================================================

include = "signoff/glaze_brx.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/glaze_brx/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/glaze_brx/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/glaze_brx/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"
