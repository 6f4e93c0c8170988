# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ==============================================================================

# Spare clusters are placed first, so their flops join the chains.
source [file join [file dirname [info script]] spares.tcl]
puts "Spare cells placed: [spare_create]"

# Chains 0 to 6 take the rx_clk flops and chain 7 the cfg_clk flops, each
# ordered along a serpentine of horizontal bands, so chain wires stay short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(40.0 * $dbu)}]

proc stitch_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Scan flops of one clock, in serpentine order
proc scan_flops {block clock band} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    # Memories and clock gates are no scan flops.
    if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    if {[$inst findITerm SCE] eq "NULL"} {
      error "[$inst getName] is clocked by $clock but has no scan twin"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Synchronizer ends
# A chain never ends on a synchronizer's first stage, whose output would
# then reach a port outside the synchronizer. Such a flop moves to the front.
proc settle_end {chain} {
  set last [lindex $chain end]
  if {[string match *stage1* [$last getName]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 $last]
  }
  return $chain
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc stitch_chain {block index chain scan_enable} {
  set previous [stitch_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst]
  }

  # The RTL ties each scan output low until stitching: the tie cell goes and
  # the port joins the last flop's output net.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy $inst
      } else {
        error "scan_out\[$index\] is driven by [$inst getName]"
      }
    }
    odb::dbNet_destroy $tied
  }
}

set scan_enable [stitch_net $block scan_en]

# rx_clk chains 0 to 6
set rx_flops [scan_flops $block rx_clk $band]
set rx_chains 7
set length [expr {int(ceil([llength $rx_flops] / double($rx_chains)))}]
for {set index 0} {$index < $rx_chains} {incr index} {
  set chain [lrange $rx_flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
  stitch_chain $block $index [settle_end $chain] $scan_enable
}

# cfg_clk chain 7
stitch_chain $block 7 [settle_end [scan_flops $block cfg_clk $band]] $scan_enable

# Port buffers
# The flow buffers the ports before this script runs, when the scan inputs
# have no load and the scan outputs are tied, so each scan port gets its
# buffer here, placed inside the core at the pin. Detailed placement
# legalizes it.
proc port_buffer {block name direction} {
  set port [$block findBTerm $name]
  set inner [$port getNet]
  if {$inner eq "NULL"} {
    error "$name has no net"
  }
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  if {$master eq "NULL"} {
    error "no sg13g2_buf_2"
  }
  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $master "${base}_port_buffer"]

  # An input keeps its net, whose name is the port's, and the loads move
  # behind the buffer. An output moves to a net of its own.
  if {$direction eq "input"} {
    set loads [odb::dbNet_create $block "${base}_loads"]
    foreach iterm [$inner getITerms] {
      $iterm disconnect
      $iterm connect $loads
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $loads
  } else {
    set outer [odb::dbNet_create $block "${base}_port"]
    $port disconnect
    $port connect $outer
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $outer
  }

  # inside the core, level with the pin
  set core [$block getCoreArea]
  set pin [lindex [$port getBPins] 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

for {set index 0} {$index < 8} {incr index} {
  port_buffer $block "scan_in\[$index\]" input
  port_buffer $block "scan_out\[$index\]" output
}

# Flops on no chain
set loose {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  error "scan flops on no chain: [lrange $loose 0 9]"
}
puts "Scan chains stitched: [llength $rx_flops] rx_clk flops in $rx_chains chains, cfg_clk flops in chain 7"

# Spare flop scan inputs
# Repair stops with RSZ-3006 when it splits a net that has a don't-touch
# load, and the spare flops' scan data and scan enable pins sat on such
# nets (a data fanout and scan_en). Each scan data pin is fed through a
# delay cell of its own, which also keeps the shift path's hold met without
# a repair buffer at the spare, and each cluster's scan enable pins through
# a buffer.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set enable_master [[ord::get_db] findMaster sg13g2_buf_1]
set enable_buffers {}
foreach inst [spare_flops] {
  regexp {^(spare_.*)_flop\d+$} [$inst getName] -> cluster
  if {![dict exists $enable_buffers $cluster]} {
    set buffer [odb::dbInst_create $block $enable_master "scan_enable_$cluster"]
    set enable_net [odb::dbNet_create $block "scan_enable_${cluster}_d"]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm X] connect $enable_net
    lassign [$inst getLocation] x y
    $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    dict set enable_buffers $cluster $enable_net
  }
  set enable_pin [$inst findITerm SCE]
  $enable_pin disconnect
  $enable_pin connect [dict get $enable_buffers $cluster]

  set scan_input [$inst findITerm SCD]
  set chain_net [$scan_input getNet]
  set name [$inst getName]
  set delay [odb::dbInst_create $block $delay_master "scan_hold_$name"]
  set held [odb::dbNet_create $block "scan_hold_${name}_d"]
  $scan_input disconnect
  $scan_input connect $held
  [$delay findITerm A] connect $chain_net
  [$delay findITerm X] connect $held
  lassign [$inst getLocation] x y
  $delay setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $delay setPlacementStatus PLACED
}

# Spare flops are held through placement repair, which otherwise resizes a
# fixed flop in place over its neighbour (seen on two clusters). pre_cts.tcl
# frees them for the tree builder.
foreach inst [spare_flops] {
  $inst setDoNotTouch 1
}
