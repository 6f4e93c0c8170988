# ============================================================================
# glaze_brx_extra.toml
# The kit's extra DRC rules on the final layout
# ============================================================================

# A release of over 10,000 cells runs the kit's main DRC rules only. This
# configuration adds the extra rules, for a run of the drc check alone:
# signoff run signoff/glaze_brx_extra.toml --only drc --out build/signoff/extra-drc
include = "signoff/glaze_brx.toml"
name    = "glaze_brx-extra"

[decks]
extra_rules = true
