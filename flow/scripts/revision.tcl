# ==============================================================================
# revision.tcl
# Metal revision: spare gates wired on the frozen database
# ==============================================================================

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
  revision_load $::env(REVISION_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::revision_nets {}
  set ::revision_lost {}
  set ::revision_pins {}
  set ::revision_used {}

  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # Registers of the change, by their RTL names
  set rdata8 [revision_flop {u_responder.rsp_rdata[8]}]
  set rdata9 [revision_flop {u_responder.rsp_rdata[9]}]
  set pending [revision_flop u_regfile.coef_pending]
  set address {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set flop [revision_flop "u_responder.access_addr\[$bit\]"]
    lappend address [revision_pin_net $flop Q]
    lappend address_flops $flop
  }
  set data8 [revision_pin_net $rdata8 D]
  set data9 [revision_pin_net $rdata9 D]
  # The select needs coef_pending low. The netlist's own inverter of it
  # gives that on a short net: the register's output net runs on Metal4,
  # which a new load would reroute.
  set pending_n {}
  foreach iterm [[revision_pin_net $pending Q] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      lappend pending_n [revision_pin_net $inst Y]
    }
  }
  if {[llength $pending_n] != 1} {
    error "revision: [llength $pending_n] inverters on u_regfile.coef_pending"
  }
  set pending_n [lindex $pending_n 0]

  # Clusters: the exchange beside the two response bits, the address
  # decode beside the address register
  lassign [revision_centre [list $rdata8 $rdata9]] x y
  set exchange [lindex [revision_clusters $x $y {}] 0 0]
  lassign [revision_centre $address_flops] x y
  set decode [lindex [revision_clusters $x $y [list $exchange]] 0 0]
  puts "revision: exchange cluster $exchange, decode cluster $decode"
  foreach cluster [list $exchange $decode] {
    foreach inst [$block getInsts] {
      if {[string match ${cluster}_* [$inst getName]]} {
        dict set cells $cluster [string range [$inst getName] [string length ${cluster}_] end] $inst
      }
    }
  }
  proc cell {cluster name} {
    upvar cells cells
    set inst [dict get $cells $cluster $name]
    $inst setDoNotTouch 0
    lappend ::revision_used $inst
    return $inst
  }
  set decode_high [[[dict get $cells $decode tiehi] findITerm L_HI] getNet]

  # Address zero, in the decode cluster
  # Each pair of address bits is NORed, by the two NOR gates, the AOI with
  # one AND input tied high, and the multiplexer selecting a tied low when
  # its select is high (with the inverted bit 7 otherwise). The two NAND
  # gates then give the low-active halves, y0 and y1.
  lassign $address a0 a1 a2 a3 a4 a5 a6 a7
  set gate [cell $decode nor0]
  revision_connect $gate A $a0
  revision_connect $gate B $a1
  set zero01 [revision_output $gate Y revision_addr_zero01]
  set gate [cell $decode nor1]
  revision_connect $gate A $a2
  revision_connect $gate B $a3
  set zero23 [revision_output $gate Y revision_addr_zero23]
  set gate [cell $decode aoi]
  revision_connect $gate A1 $a4
  revision_connect $gate A2 $decode_high
  revision_connect $gate B1 $a5
  set zero45 [revision_output $gate Y revision_addr_zero45]
  set gate [cell $decode inv0]
  revision_connect $gate A $a7
  set high7 [revision_output $gate Y revision_addr7_n]
  set gate [cell $decode mux]
  revision_connect $gate S $a6
  revision_connect $gate A0 $high7
  set zero67 [revision_output $gate X revision_addr_zero67]
  set gate [cell $decode nand0]
  revision_connect $gate A $zero01
  revision_connect $gate B $zero23
  set low0 [revision_output $gate Y revision_addr_low_n]
  set gate [cell $decode nand1]
  revision_connect $gate A $zero45
  revision_connect $gate B $zero67
  set low1 [revision_output $gate Y revision_addr_high_n]

  # Exchange select, in the exchange cluster
  # swap = (access_addr == 0) and not coef_pending. A coefficient read
  # returns its data while the address register still holds its own
  # address, so the select must not depend on the address alone.
  set gate [cell $exchange nor0]
  revision_connect $gate A $low0
  revision_connect $gate B $low1
  set zero [revision_output $gate Y revision_addr_zero]
  set gate [cell $exchange nand0]
  revision_connect $gate A $zero
  revision_connect $gate B $pending_n
  set swap_n [revision_output $gate Y revision_id_swap_n]
  set gate [cell $exchange inv0]
  revision_connect $gate A $swap_n
  set swap [revision_output $gate Y revision_id_swap]

  # Response bits 8 and 9
  # Bit 9 takes bit 8's read data through the multiplexer while swap is
  # high. Bit 8 is forced low then: the old ID read drives bit 9 low, so the
  # exchange gives bit 8 a 0, and a NOR of the inverted data with swap needs
  # no second multiplexer, which only lies in the next cluster 200 um away.
  set gate [cell $exchange inv1]
  revision_connect $gate A $data8
  set data8_n [revision_output $gate Y revision_rdata8_n]
  set gate [cell $exchange nor1]
  revision_connect $gate A $data8_n
  revision_connect $gate B $swap
  [$rdata8 findITerm D] disconnect
  [$gate findITerm Y] connect [odb::dbNet_create $block revision_rdata8]
  [$rdata8 findITerm D] connect [$block findNet revision_rdata8]
  revision_touch [$block findNet revision_rdata8]
  set gate [cell $exchange mux]
  revision_connect $gate S $swap
  revision_connect $gate A0 $data9
  revision_connect $gate A1 $data8
  [$rdata9 findITerm D] disconnect
  [$gate findITerm X] connect [odb::dbNet_create $block revision_rdata9]
  [$rdata9 findITerm D] connect [$block findNet revision_rdata9]
  revision_touch [$block findNet revision_rdata9]
  revision_touch $data8
  revision_touch $data9
  revision_lose $data8
  revision_lose $data9

  # Used spares stay as they are from here on
  foreach inst $::revision_used {
    $inst setDoNotTouch 1
  }

  # Wires of every touched net
  # A net that only gains loads and whose old wire runs above the
  # revision's top routing layer keeps that wire: the scratch route takes
  # it again from the start database and adds a branch to it, and the
  # layers above stay as they are. On release 1.3 this is access_addr[1],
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
