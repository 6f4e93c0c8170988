# ==============================================================================
# synth_keep.tcl
# Keep attribute on the equalizer's select and coefficient copies, and the
# lanes' adders and multipliers kept whole
# ==============================================================================

# The pair and readback selects are registered once per bank and multiplexer.
# The copies have equal inputs, so opt_merge would fold them back into one
# register that fans out over both banks. Each MAC lane registers its
# updated coefficient once for the bank (write_copy) and twice for its
# multipliers (mul_coef_ii and mul_coef_iq, mul_coef_qq and mul_coef_qi),
# for the same reason, and the equalizer gives each lane its
# own copies of the read channel and the first-pair flag (lane0_channel,
# lane1_first and so on). A keep attribute on their register cells stops
# that. Attributes on the RTL variables do not reach the cells that
# read_slang creates.
set patterns {g_select* request_select* group_pick* write_copy* mul_coef* lane?_channel lane?_first}
foreach pattern $patterns {
  set cells [tee -q -s result.string select -list c:\$driver\$$pattern]
  if {[llength $cells] == 0} {
    error "synth_keep.tcl: no register matches $pattern"
  }
  puts "synth_keep.tcl: keep on [llength $cells] registers $pattern"
  setattr -set keep 1 c:\$driver\$$pattern
}

# Each MAC lane's accumulator and combine-stage adders (brx_acc_adder and
# brx_term_adder) and its eight partial-product multipliers
# (brx_part_multiplier), one module per instance after elaboration, keep
# their hierarchy through flattening, so that ABC maps each on its own and
# keeps its parallel-prefix carry (reasons in the modules' headers). The
# flow reads the netlist flat.
foreach {module expected} {brx_acc_adder 4 brx_term_adder 4 brx_part_multiplier 16} {
  set modules [tee -q -s result.string select -list-mod $module*]
  if {[llength $modules] != $expected} {
    error "synth_keep.tcl: [llength $modules] modules $module, $expected expected"
  }
  puts "synth_keep.tcl: keep_hierarchy on [llength $modules] modules $module"
  setattr -mod -set keep_hierarchy 1 $module*
}
