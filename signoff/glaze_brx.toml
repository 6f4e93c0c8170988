# ============================================================================
# glaze_brx.toml
# Sign-off configuration of the glaze_brx macro
# ============================================================================

include = ["signoff/glaze_brx.limits.toml", "signoff/glaze_brx_$eco.toml"]
design  = "design.json"
patience = 4

# The final layout is that of the last ECO variant that make signoff ran:
# for release 1.2 the routed ECO database itself (eco), since its setup
# slack left no round to run. -D variant=eco_setup1 judges a setup round
# after it, and -D variant=base -D stage=4_cts an earlier database of the
# main flow. eco names the file that states what the ECO keeps:
# glaze_brx_eco.toml for an ECO database, and glaze_brx_no_eco.toml when
# make signoff judges the main flow's routed database itself, because the
# ECO was rejected and handed that database on unchanged.
[vars]
variant = "eco"
stage   = "6_final"
eco     = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/glaze_brx/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/glaze_brx/$variant/$stage.odb"
gds   = "build/flow/results/ihp-sg13g2/glaze_brx/$variant/6_final.gds"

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

# The simulation model is the kit's behavioural core with the memory port
# check. A bind from the bench would reach inside the design, which the
# bench may not.
[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/brx_memory_model.sv", "tb/brx_memory_check.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_chain.req_level", "u_responder.ack_level"]
reason = "four-phase request and acknowledge levels, each through brx_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_chain.req_write", "u_chain.req_wdata", "u_chain.req_addr"]
reason = "request fields held on the cfg_clk side until the acknowledge returns, captured under the synchronized request level"

[[crossing]]
scheme = "qualified"
from   = ["u_responder.rsp_rdata", "u_responder.rsp_error"]
reason = "response held by the responder while its acknowledge is high, captured under the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Release 1.5 recovers power with clock gates on registers that load rarely,
# from 45.66 mW of release 1.3 at the typical corner on the workload.
[[goal]]
figure = "power_mw"
max    = 40.0
