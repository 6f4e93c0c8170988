# ==============================================================================
# sdc.tcl
# Self-contained SDC of one sign-off mode
# ==============================================================================

# Inputs by environment: VIEWS_ODB, VIEWS_SPEF (slow corner), VIEWS_MODE
# (func or shift), VIEWS_SDC. Run from the repository root, where the mode's
# SDC finds the files that it sources.

set mode $::env(VIEWS_MODE)
set source_sdc flow/constraints/$mode.sdc
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
foreach path [list $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $source_sdc $sram_lib] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Port delays refer to the register nearest the mean clock arrival, which is
# chosen here on the extracted slow corner and written out by name.
set ::clock_tree_built 1
read_sdc $source_sdc

write_sdc -no_timestamp $::env(VIEWS_SDC).body

set out [open $::env(VIEWS_SDC) w]
puts $out "# glaze_brx_$mode.sdc, written by flow/views/sdc.tcl (OpenSTA write_sdc)"
puts $out "# from $source_sdc on [file tail $::env(VIEWS_ODB)] with the slow corner SPEF."
set body [open $::env(VIEWS_SDC).body]
fcopy $body $out
close $body
close $out
file delete $::env(VIEWS_SDC).body
