# ============================================================================
# glaze_brx_revision.toml
# Sign-off configuration of the release 1.4 metal revision
# ============================================================================

include  = "signoff/glaze_brx.limits.toml"
design   = "build/revision/design.json"
patience = 4

# The revision is made on the final database of release 1.3, which is that
# of its ECO variant. make revision-copy writes the patched RTL, bench and
# cases under build/revision, and make revision-synth synthesizes that copy.
# -D variant=eco runs the revision's cases on release 1.3's final netlist,
# where gatesim must fail at the ID read.
[vars]
base_variant = "eco"
variant      = "revision"

[files]
synth = "build/flow/results/ihp-sg13g2/glaze_brx/revision_synth/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/glaze_brx/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/glaze_brx/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Metal revision
# ----------------------------------------------------------------------------

# Only spare cells are reconnected. The changed nets are routed on Metal2
# and Metal3, every other wire is held, and access_addr[1] keeps its old
# wire on Metal4 and Metal5 with a branch added below. TopVia1 and
# TopMetal1 carry the supply grid alone. Metal1 to Metal3 and Via1 and
# Via2 change; Via3 and every layer above are held.
[frozen]
start  = "build/flow/results/ihp-sg13g2/glaze_brx/$base_variant/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "metal-only revision of release 1.3 that changes the ID register's revision field"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The change list's 31 nets (13 new, 11 existing signal nets that gain or
# lose a load, 7 spare tie nets that lose loads or gain one), and the held
# nets whose wires lie on the only access to a used spare pin, which the
# scratch route releases and routes again with the changed nets. The first
# trial released two (a clock leaf net over the decode cluster's NAND
# outputs and a multiplier net beside a tie cell); the goal allows three.
[[goal]]
figure = "nets_rerouted"
max    = 34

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
model = ["build/revision/tb/brx_memory_model.sv", "build/revision/tb/brx_memory_check.sv",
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
