# ============================================================================
# glaze_brx_no_eco.toml
# Included by glaze_brx.toml (eco = "no_eco") when the final layout is the
# main flow's routed database itself
# ============================================================================

# The ECO was rejected: it came out worse than its start database in some
# figure and handed that database on unchanged. No ECO change is in the
# layout, so there is nothing for a [frozen] table to hold against the main
# flow's database, and every other check judges that database in full.
