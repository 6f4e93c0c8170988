# ==============================================================================
# synth_keep.tcl
# Keep attribute on the equalizer's select and coefficient copies
# ==============================================================================

# The pair and readback selects are registered once per bank and multiplexer.
# The copies have equal inputs, so opt_merge would fold them back into one
# register that fans out over both banks. Each MAC lane registers its
# updated coefficient twice (write_copy for the bank, mul_coef for the
# multipliers) for the same reason. A keep attribute on their register
# cells stops that. Attributes on the RTL variables do not reach the cells
# that read_slang creates.
foreach pattern {g_select* request_select* group_pick* write_copy* mul_coef*} {
  set cells [tee -q -s result.string select -list c:\$driver\$$pattern]
  if {[llength $cells] == 0} {
    error "synth_keep.tcl: no register matches $pattern"
  }
  puts "synth_keep.tcl: keep on [llength $cells] registers $pattern"
  setattr -set keep 1 c:\$driver\$$pattern
}
