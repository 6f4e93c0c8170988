# ==============================================================================
# path_picture.tcl
# Placement picture of the thinnest setup paths
# ==============================================================================

# openroad -no_init -exit flow/scripts/path_picture.tcl, with PICTURE_ODB,
# PICTURE_SPEF (sign-off's slow extraction of that database), PICTURE_LIBS,
# PICTURE_PATHS (start and end pin of each path, in pairs), PICTURE_REPORT
# and PICTURE_PNG set. QT_QPA_PLATFORM=offscreen lets it run without a
# display.

foreach lib $::env(PICTURE_LIBS) {
  read_liberty $lib
}
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
read_spef $::env(PICTURE_SPEF)

# The port budgets count from the routed tree's arrivals, as in sign-off
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

set report [open $::env(PICTURE_REPORT) w]
set net_list [open $::env(PICTURE_REPORT).nets w]
# Highlight group and its colour in the viewer, one a path
set colours {{1 #ffff00} {4 #ff0000}}
set legend {}
set shown {}
set nets {}
set index 0
foreach {start end} $::env(PICTURE_PATHS) {
  set path_ends [find_timing_paths -from [get_pins $start] -to [get_pins $end] -path_delay max]
  if {[llength $path_ends] != 1} {
    puts "path picture: no path from $start to $end"
    exit 1
  }
  set path_end [lindex $path_ends 0]
  set slack [get_property $path_end slack]
  puts $report [format "path %d: %s to %s, slack %.4f ns" [expr {$index + 1}] $start $end $slack]
  lassign [lindex $colours $index] group colour
  lappend legend $colour [format "Path %d, slack %+.3f ns" [expr {$index + 1}] $slack]
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [string match "*BTerm*" $db_pin]} {
      continue
    }
    set inst [$db_pin getInst]
    set box [$inst getBBox]
    set micron [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    puts $report [format "  %-60s %-22s %9.2f %9.2f %8.4f" [get_full_name $pin] [[$inst getMaster] getName] $x $y [get_property $point arrival]]
    if {![dict exists $shown [$inst getName]]} {
      dict set shown [$inst getName] $group
      incr cells
    }
    set net [$db_pin getNet]
    if {$net ne "NULL"} {
      if {![dict exists $nets [$net getName]]} {
        puts $net_list "[expr {$index + 1}] [$net getName]"
      }
      dict set nets [$net getName] $group
    }
  }
  report_checks -path_delay max -from [get_pins $start] -to [get_pins $end] \
    -fields {slew cap input_pins fanout} -digits 3 > $::env(PICTURE_REPORT).path[expr {$index + 1}]
  incr index
}
close $report
close $net_list

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The legend goes into the empty south-east notch.
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set legend_x [expr {(0.76 * [$die xMax]) / $micron}]
set legend_top [expr {(0.25 * [$die yMax]) / $micron}]
set legend_step [expr {(0.05 * [$die yMax]) / $micron}]

set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  dict for {name group} $shown { gui::highlight_inst $name $group }
  dict for {name group} $nets { gui::highlight_net $name $group }
  set line 0
  foreach {colour text} $legend {
    add_label -position [list $legend_x [expr {$legend_top - $line * $legend_step}]] -anchor "left center" -color $colour -size 9 $text
    incr line
  }
  save_image -width 900 $::env(PICTURE_PNG)
}
gui::show $view false
