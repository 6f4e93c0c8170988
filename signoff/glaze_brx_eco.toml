# ============================================================================
# glaze_brx_eco.toml
# What the post-route ECO keeps, included by glaze_brx.toml (eco = "eco")
# ============================================================================

# The post-route ECO only sizes cells, adds or removes buffers and reroutes
# the nets that it touched, on the main flow's routed database.
[frozen]
start  = "build/flow/results/ihp-sg13g2/glaze_brx/base/6_final.odb"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "post-route ECO of timing and electrical repair"
