# ==============================================================================
# extract.tcl
# Corner SPEF of the routed macro
# ==============================================================================

# Inputs by environment: VIEWS_ODB, VIEWS_OUT

set odb_path $::env(VIEWS_ODB)
set out_dir  $::env(VIEWS_OUT)
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach path [list $odb_path $tech_lef $rules] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

read_db $odb_path

# ------------------------------------------------------------------------------
# Cut resistance
# ------------------------------------------------------------------------------

# The database carries the flow's RC estimate of 2 ohm on Via1 to Via4, a tenth
# of the technology LEF's value. Every cut layer gets its LEF resistance back
# before extraction.
set lef [open $tech_lef]
set layer ""
set cuts {}
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set type ""
    continue
  }
  if {$layer eq ""} {
    continue
  }
  regexp {^\s+TYPE\s+(\S+)\s*;} $line -> type
  if {$type eq "CUT" && [regexp {^\s+RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
    dict set cuts $layer $ohms
  }
  if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $lef

set tech [ord::get_db_tech]
foreach cut_layer [$tech getLayers] {
  if {[$cut_layer getType] ne "CUT"} {
    continue
  }
  set name [$cut_layer getName]
  if {![dict exists $cuts $name]} {
    error "technology LEF gives no resistance for $name"
  }
  $cut_layer setResistance [dict get $cuts $name]
  puts [format "cut %-8s %6.2f ohm" $name [dict get $cuts $name]]
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The kit's reference rules (IHP_rcx_patterns.rules) hold one nominal model.
# Its min, nom and max rules made with open-source tools (the *.magic.rules
# beside it) give 2.7 times the reference's wire capacitance on this layout,
# so they are not used. A single extraction serves all three corners. The
# typical SPEF is that extraction. The slow and fast SPEFs scale its ground
# and coupling capacitance by 1.12 and 0.88, the spread that sign-off puts on
# the same rules, and keep its resistance, so the hand-off parasitics match
# the ones that sign-off times the macro with.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules

write_spef $out_dir/glaze_brx_typ_1p20V_25C.spef

adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out_dir/glaze_brx_slow_1p08V_125C.spef

# adjust_rc scales the extracted values, not the previous adjustment.
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $out_dir/glaze_brx_fast_1p32V_m40C.spef
