# ==============================================================================
# pdn.tcl
# Power grid for the cells and the memories
# ==============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Pitch
# A budget of 50 mW at 1.2 V over the 1.84 mm2 core draws 23 nA/um2, which
# is 0.085 uA per um of Metal1 rail (3.78 um of row per rail). A 0.44 um rail
# has 0.31 ohm/um, so a rail fed every P um drops 0.31 * 0.085e-6 * P^2 / 8.
# At P = 100.8 um that is 0.03 mV, and each Metal1 to TopMetal1 stack carries
# about 9 uA. The 3% limit (32 mV at 1.08 V) is therefore far off, and the
# TopMetal1 pitch is set by the chip's bump rows and by the via stacks that
# every strap costs Metal2 to Metal5 routing, not by drop. Metal5 straps tie
# the TopMetal1 straps across and run every 40 rows.
#
# Each Metal1 rail reaches TopMetal1 through a via stack that passes Metal5,
# so the Metal5 straps sit in the middle of a row, clear of every rail.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 2.00 -pitch 151.20 -spacing 69.82 -offset 43.47
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 100.80 -spacing 46.40 -offset 25.20
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Memory grid
# ------------------------------------------------------------------------------

# The memories bring VDD!, VDDARRAY! and VSS! up as upright Metal4 stripes.
# Metal5 straps every 10 um of height cross them all, with at least two
# straps over the 39 um VDD! stretch, and join the TopMetal1 straps above.
define_pdn_grid -name memory -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid memory -layer Metal5 -width 2.00 -pitch 20.00 -spacing 8.00 -offset 4.00
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
