# ==============================================================================
# pre_cts.tcl
# Memory clock pins off the net and spare flops freed before the tree
# ==============================================================================

source [file join [file dirname [info script]] memory_clock.tcl]
source [file join [file dirname [info script]] spares.tcl]
memory_clock_detach

# The tree builder stops on a don't-touch sink (ODB-0370).
foreach inst [spare_flops] {
  $inst setDoNotTouch 0
}
