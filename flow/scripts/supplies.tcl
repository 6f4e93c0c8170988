# ==============================================================================
# supplies.tcl
# Supply connection of cells added by repair
# ==============================================================================

# Buffers from repair and the tree join no supply net by themselves.
global_connect
