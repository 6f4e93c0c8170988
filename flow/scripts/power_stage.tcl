# ==============================================================================
# power_stage.tcl
# Workload power of any stage's database, for judging a change before routing
# ==============================================================================

# openroad -no_init -exit flow/scripts/power_stage.tcl, with
#   POWER_ODB       the database (a tree, global-route or final one)
#   POWER_ACTIVITY  sign-off's activity file of a workload run
#                   (build/signoff/glaze_brx/activity/activity.tcl)
#   POWER_SPEF      optional: an extraction at the typical corner; without
#                   it the wires are estimated from the placement
#   POWER_OUT       the per-instance table to write, in the columns of
#                   sign-off's power/instances.tsv
#
# The typical Liberty is loaded, as in sign-off's power check. The activity
# file names pins of the netlist that the workload ran on: pins of that
# netlist keep their simulated activity, and pins that are new on this
# database (a rebuilt tree, repair buffers) get the activity that OpenSTA
# propagates from their drivers, with the clocks of func.sdc as sources.
# Estimated wires use the flow's fitted RC (set_rc.tcl) of the slow corner,
# which is loaded with the typical Liberty here: the figure is for comparing
# databases of one method, and the method's offset from sign-off is read on
# release 1.1's own databases (run record "Power recovery and release 1.2,
# netlist 8293c03", section 2).

foreach var {POWER_ODB POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    puts "Error: power_stage: $var is not set"
    exit 1
  }
}
foreach var {POWER_ODB POWER_ACTIVITY} {
  if {![file readable $::env($var)]} {
    puts "Error: power_stage: $::env($var) cannot be read"
    exit 1
  }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# Two corners, so that set_rc.tcl finds the names it sets; both hold the
# typical Liberty, and the slow one is reported.
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -corner $corner $sram
}
read_db $::env(POWER_ODB)

set ::env(PLATFORM_DIR) $platform
source [file join [file dirname [info script]] set_rc.tcl]

# Loads and clocks of the functional mode
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef -corner slow $::env(POWER_SPEF)
  set wires "extracted ($::env(POWER_SPEF))"
} else {
  estimate_parasitics -placement
  set wires "placement"
}

# The activity, applied as sign-off applies it
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set annotated 0
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {[info exists ::so::activity($name)]} {
      $setter $object {*}$::so::activity($name)
      incr annotated
    }
  }
}
set pins [llength [get_pins -hierarchical *]]
puts "POWER wires $wires"
puts "POWER annotated $annotated of $pins pins and [llength [get_ports *]] ports"
if {$annotated == 0} {
  puts "Error: power_stage: no pin of the database is named in $::env(POWER_ACTIVITY)"
  exit 1
}

set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
  set total [expr {$total + [lindex $power 3]}]
}
close $table
puts [format "POWER total_mw %.3f" [expr {$total * 1e3}]]


# Clock pin slew at this corner (sign-off allows 150 ps at typical)
set worst 0.0
set worst_pin ""
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![llength [get_property $pin clocks]]} continue
  set slew [get_property $pin slew_max]
  if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
  if {$slew > 0.150} { incr over }
}
puts [format "POWER clock_slew_max_ps %.1f at %s, %d pins over 150 ps" [expr {$worst * 1e3}] $worst_pin $over]
