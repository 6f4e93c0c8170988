# ==============================================================================
# revision.tcl
# Metal revision: spare gates wired on the frozen database
# ==============================================================================

# A revision's change list is a Tcl file named by REVISION_CHANGE, which
# the connect step sources after the incremental global route has started.
# It finds the registers and nets of the change by query and wires spare
# gates with the procedures below: revision_cluster_cell takes a spare of a
# cluster into use, revision_connect moves one of its inputs from its tie
# net to a signal net, revision_output gives its output a new net, and a
# net whose pins change is named to revision_touch, and also to
# revision_lose when it loses a pin.

set results $::env(RESULTS_DIR)
set step    $::env(REVISION_STEP)

# ------------------------------------------------------------------------------
# Shared procedures
# ------------------------------------------------------------------------------

proc revision_load {odb} {
  read_db $odb
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  source $::env(LAYER_PARASITICS_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
}

# The flop of an RTL register, by its name before synthesis's suffix
proc revision_flop {register} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first "$register\$" $name] == 0 && [$inst findITerm Q] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "revision: [llength $found] flops for register $register"
  }
  return [lindex $found 0]
}

proc revision_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "revision: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc revision_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Spare clusters by Manhattan distance from a point, nearest first. A
# cluster is named by its cells' common prefix (spare_<cluster>_<cell>), and
# only clusters whose cells are all present and still whole qualify.
proc revision_clusters {x y skip} {
  set block [ord::get_db_block]
  set clusters {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_.+)_mux$} [$inst getName]  -> cluster] && [lsearch -exact $skip $cluster] < 0} {
      lassign [revision_centre [list $inst]] cx cy
      lappend clusters [list $cluster [expr {abs($cx - $x) + abs($cy - $y)}]]
    }
  }
  return [lsort -real -index 1 $clusters]
}

# A spare of a cluster taken into use, by its cell name in the cluster
# (nor0, mux, ...). It is free for the change list's edits and is marked
# don't-touch again once the list has run.
proc revision_cluster_cell {cluster name} {
  set inst [[ord::get_db_block] findInst ${cluster}_$name]
  if {$inst eq "NULL"} {
    error "revision: no spare ${cluster}_$name"
  }
  if {[lsearch -exact $::revision_used $inst] < 0} {
    $inst setDoNotTouch 0
    lappend ::revision_used $inst
  }
  return $inst
}

# Moves a spare's input from its tie net to a signal net
proc revision_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || ![string match spare_*_net [$old getName]]} {
    error "revision: [$inst getName]/$pin is not on a tie net"
  }
  $iterm disconnect
  $iterm connect $net
  revision_touch $old
  revision_touch $net
  revision_lose $old
  lappend ::revision_pins [list [$inst getName]/$pin [$old getName] [$net getName]]
}

proc revision_touch {net} {
  if {[lsearch -exact $::revision_nets [$net getName]] < 0} {
    lappend ::revision_nets [$net getName]
  }
}

# A net that loses a pin cannot keep its old wire, which still reaches
# that pin
proc revision_lose {net} {
  if {[lsearch -exact $::revision_lost [$net getName]] < 0} {
    lappend ::revision_lost [$net getName]
  }
}

# Layers and cuts that a routed wire uses
proc revision_wire_layers {wire} {
  set layers {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      } else {
        set name [[$shape getTechLayer] getName]
      }
      if {[lsearch -exact $layers $name] < 0} {
        lappend layers $name
      }
    }
  }
  return $layers
}

# A new net on a spare's output
proc revision_output {inst pin name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "revision: net $name exists"
  }
  [$inst findITerm $pin] connect $net
  revision_touch $net
  return $net
}

# ------------------------------------------------------------------------------
# Reconnection
# ------------------------------------------------------------------------------

if {$step eq "connect"} {
  if {![info exists ::env(REVISION_CHANGE)] || ![file readable $::env(REVISION_CHANGE)]} {
    error "revision: REVISION_CHANGE must name the revision's change list"
  }
  revision_load $::env(REVISION_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::revision_nets {}
  set ::revision_lost {}
  set ::revision_pins {}
  set ::revision_used {}

  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # The change list: spares wired and nets cut, by query, with the
  # procedures above
  source $::env(REVISION_CHANGE)
  if {[llength $::revision_used] == 0} {
    error "revision: the change list $::env(REVISION_CHANGE) uses no spare"
  }

  # Used spares stay as they are from here on
  foreach inst $::revision_used {
    $inst setDoNotTouch 1
  }

  # Wires of every touched net
  # A net that only gains loads and whose old wire runs above the
  # revision's top routing layer keeps that wire: the scratch route takes
  # it again from the start database and adds a branch to it, and the
  # layers above stay as they are. In release 1.4 this was access_addr[1],
  # whose wire runs on Metal4 and Metal5. Every other touched net is
  # routed again in full. The wires go here in either case, since
  # global_route -end_incremental removes a changed net's wire itself.
  set upper {}
  set above 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {$above && [$layer getType] in {ROUTING CUT}} {
      lappend upper [$layer getName]
    }
    if {[$layer getName] eq $::env(REVISION_TOP_LAYER)} {
      set above 1
    }
  }
  set layers {}
  set kept {}
  foreach name $::revision_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set wire_layers [revision_wire_layers $wire]
      foreach layer $wire_layers {
        dict incr layers $layer
      }
      set high 0
      foreach layer $wire_layers {
        foreach part [split $layer -] {
          if {$part in $upper} {
            set high 1
          }
        }
      }
      if {$high && [lsearch -exact $::revision_lost $name] < 0} {
        lappend kept $name
        puts "revision: $name keeps its wire ($wire_layers)"
      }
      odb::dbWire_destroy $wire
    }
  }
  puts "revision: touched nets [llength $::revision_nets], their old wires on $layers"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_revision_congestion.rpt

  # Change list for the run record
  set channel [open $results/6_revision_changes.txt w]
  foreach entry $::revision_pins {
    puts $channel [join $entry "  "]
  }
  close $channel
  set channel [open $results/6_revision_nets.txt w]
  puts $channel [join $::revision_nets \n]
  close $channel
  set channel [open $results/6_revision_kept.txt w]
  puts -nonewline $channel [join [lmap name $kept {string cat $name \n}] ""]
  close $channel
  set channel [open $results/6_revision_spares.txt w]
  foreach inst $::revision_used {
    lassign [$inst getLocation] x y
    puts $channel [format "%-20s %-16s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $channel

  write_db $results/6_revision_1_connect.odb
  write_def $results/6_revision_1_connect.def
  exit
}

# ------------------------------------------------------------------------------
# Antennas, saved database and constraints
# ------------------------------------------------------------------------------

# No cell may be added, so an antenna violation fails here; it is fixed by
# the route's layers, not by a diode.
if {$step eq "fill"} {
  revision_load $results/6_revision_2_route.odb
  set block [ord::get_db_block]
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_revision_antennas.log]
  puts "revision: antenna violations $violations"
  if {$violations > 0} {
    error "revision: $violations antenna violations on the spliced wires"
  }
  set nets {}
  set channel [open $results/6_revision_nets.txt r]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    set wire [$net getWire]
    set layers [expr {$wire eq "NULL" ? "none" : [revision_wire_layers $wire]}]
    puts [format "revision: %-36s %2d pins  %s" $name [$net getITermCount] $layers]
  }
  close $channel
  write_db $results/6_1_fill.odb
  write_sdc -no_timestamp $results/6_1_fill.sdc
  exit
}

error "REVISION_STEP must be connect or fill, not '$step'"
