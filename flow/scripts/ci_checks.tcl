# ==============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks on the placed database
# ==============================================================================

# Usage: openroad -exit flow/scripts/ci_checks.tcl
# Inputs by environment: CHECK_ODB, CHECK_SDC, and the ORFS library lists.

set failures {}
proc failure {message} {
  global failures
  puts "FAIL $message"
  lappend failures $message
}

read_db $::env(CHECK_ODB)
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A name in the SDC that matches nothing is only a warning to the timer, so
# the read is captured and searched for it.
utl::teeStringBegin
set read_failed [catch {read_sdc $::env(CHECK_SDC)} message]
set log [utl::teeStringEnd]
if {$read_failed} {
  failure "$::env(CHECK_SDC) does not read: $message"
}
foreach line [split $log "\n"] {
  if {[regexp {STA-\d+\].*(not found|no valid objects)} $line]} {
    failure "$::env(CHECK_SDC) names nothing: $line"
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup [string trim [utl::teeStringEnd]]
if {$setup ne ""} {
  failure "check_setup reports problems in $::env(CHECK_SDC)"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set grid [[$block getTech] getManufacturingGrid]
# Notch corner: the die vertex inside the bounding box
set notch {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set notch [list [$point getX] [$point getY]]
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  failure "no macro in the database"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    failure "$name is not placed"
  }
  if {$x % $grid || $y % $grid} {
    failure "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    failure "$name lies outside the die"
  }
  if {$notch ne "" && [$box xMax] > [lindex $notch 0] && [$box yMin] < [lindex $notch 1]} {
    failure "$name reaches into the notch"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] \
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      failure "$name overlaps [$other getName]"
    }
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  failure "[llength $floating] supply pins on no net, first [lrange $floating 0 3]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    failure "$net grid: $message"
  }
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Every hand-instantiated gate of the netlist is still in the database.
set handle [open $::env(RESULTS_DIR)/1_2_yosys.v]
set synthesized [regexp -all {\msg13g2_slgcp_1\s} [read $handle]]
close $handle
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr placed
  }
}
if {$placed != $synthesized} {
  failure "$placed clock gates placed, $synthesized synthesized"
}

puts "ci_checks: [expr {[llength $failures] == 0 ? {pass} : {fail}}] ([llength $failures] problems)"
exit [expr {[llength $failures] > 0}]
