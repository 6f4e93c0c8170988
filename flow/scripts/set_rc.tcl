# ==============================================================================
# set_rc.tcl
# Wire RC fitted to the sign-off extraction
# ==============================================================================

# The platform's values come from other designs. Fitted per layer against
# the slow-corner extraction of the third routing's 53,352 signal nets
# (nets of 50 fF and more), they put Metal5 at twice the platform's
# capacitance and a via at 16.9 ohm in place of 2 ohm, and Metal2 and
# Metal3 at a sixth and a third of its resistance (run record "Readback
# select nets and wire RC, netlist 62449ff"). The fast corner's capacitance
# follows the extraction's 0.88 to 1.12 spread. Metal1 and the top metals
# keep the platform's values.
source $::env(PLATFORM_DIR)/setRC.tcl

#                                    resistance  capacitance
foreach {layer resistance capacitance} {
  Metal2                             4.15E-04    1.77E-04
  Metal3                             4.33E-04    1.80E-04
  Metal4                             4.37E-04    1.77E-04
  Metal5                             4.47E-04    1.76E-04
} {
  set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance $capacitance
  set_layer_rc -corner fast -layer $layer -resistance $resistance \
    -capacitance [expr {$capacitance * 0.88 / 1.12}]
}

foreach corner {slow fast} {
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 1.69E-02
  }
}

set_wire_rc -corner slow -signal -resistance 1.15E-03 -capacitance 1.80E-04
set_wire_rc -corner fast -signal -resistance 1.15E-03 -capacitance [expr {1.80E-04 * 0.88 / 1.12}]
