# ==============================================================================
# pre_cts.tcl
# Memory clock pins off the net before the tree
# ==============================================================================

source [file join [file dirname [info script]] memory_clock.tcl]
memory_clock_detach
