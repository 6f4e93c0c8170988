# ==============================================================================
# model.tcl
# Liberty model and insertion delay at one corner
# ==============================================================================

# Inputs by environment: VIEWS_ODB, VIEWS_CORNER, VIEWS_SPEF, VIEWS_SDC (the
# functional SDC without driving cells), VIEWS_LIB, VIEWS_INSERTION.

set corner $::env(VIEWS_CORNER)

# ------------------------------------------------------------------------------
# One corner only
# ------------------------------------------------------------------------------

# The SRAM's fast view is characterized at -55 C, the nearest to the cells'
# -40 C. With several corners in one session the fast model takes the slow
# clock-to-output, so each corner gets a session of its own.
set sram_corner [string map {m40C m55C} $corner]
set std_lib  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
foreach path [list $std_lib $sram_lib $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

read_liberty $std_lib
read_liberty $sram_lib
read_db $::env(VIEWS_ODB)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# A load set after the SPEF is timed wrongly until the SPEF is read again,
# so the SPEF comes after the SDC.
read_spef $::env(VIEWS_SPEF)

# ------------------------------------------------------------------------------
# Liberty model
# ------------------------------------------------------------------------------

write_timing_model -library_name glaze_brx_$corner -cell_name glaze_brx $::env(VIEWS_LIB)

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------

# Register and memory clock pins as check_insertion.tcl takes them: clock
# gates are left out, and each arrival must be a plain number. The SDC's
# derates are removed first, because the model's clock tree paths carry none.
unset_timing_derate

proc clock_sinks {clock} {
  set flops {}
  set memories {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= 0.0 || $arrival > 100.0} {
      error "[get_full_name $pin] has no usable $clock arrival ($arrival)"
    }
    if {[$master isBlock]} {
      lappend memories $arrival
    } else {
      lappend flops $arrival
    }
  }
  return [list $flops $memories]
}

set out [open $::env(VIEWS_INSERTION) w]
foreach clock {rx_clk cfg_clk} {
  lassign [clock_sinks $clock] flops memories
  if {[llength $flops] == 0} {
    error "no flops found on $clock"
  }
  foreach {label values} [list flops $flops memories $memories] {
    if {[llength $values] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts $out [format "%-18s %-8s %-9s %6d %7.3f %7.3f %7.3f" $corner $clock $label [llength $values] \
      $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
close $out
