# ==============================================================================
# check_floorplan.tcl
# Placed database against the floorplan and scan targets
# ==============================================================================

# Usage: openroad -exit scripts/check_floorplan.tcl
# Inputs by environment: CHECK_ODB (placed database), CHECK_CONFIG (flow
# settings), CHECK_PREPARE (optional Tcl run on the database first).

set odb_path    $::env(CHECK_ODB)
set config_path [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]

# Targets
set target_utilization    53.0
set utilization_tolerance 0.5
set placed_limit          65.0
set halo                  20.0
set logic_band            40.0
set chain_clocks          {rx_clk rx_clk rx_clk rx_clk rx_clk rx_clk rx_clk cfg_clk}
set signal_layers         {Metal2 Metal5}
set supply_layer          TopMetal1

set passed 0
set failed 0

# Each check runs in its own catch, so a check that cannot run fails.
proc check {name body} {
  global passed failed
  if {[catch {uplevel 1 $body} message]} {
    puts "FAIL $name: $message"
    incr failed
  } else {
    puts "pass $name"
    incr passed
  }
}

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set settings {}
set handle [open $config_path]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle

proc setting {name} {
  global settings config_path
  if {![dict exists $settings $name]} {
    error "$config_path does not set $name"
  }
  return [dict get $settings $name]
}

check "signal routing layers" {
  set low  [setting MIN_ROUTING_LAYER]
  set high [setting MAX_ROUTING_LAYER]
  if {[list $low $high] ne $signal_layers} {
    error "signals route on $low to $high, not [join $signal_layers { to }]"
  }
}

check "global routing layers" {
  set script [setting FASTROUTE_TCL]
  regsub {\$\(FLOW_DIR\)} $script flow/ script
  set handle [open $script]
  set text [read $handle]
  close $handle
  if {![regexp {set_routing_layers\s+-signal\s+(\S+)-(\S+)} $text -> low high]} {
    error "$script sets no signal layers"
  }
  if {[list $low $high] ne $signal_layers} {
    error "$script routes signals on $low to $high"
  }
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

read_db $odb_path
if {[info exists ::env(CHECK_PREPARE)]} {
  source $::env(CHECK_PREPARE)
}
set block [ord::get_db_block]
set tech [$block getTech]

set die [$block getDieArea]
set width  [um [$die xMax]]
set height [um [$die yMax]]
set notch {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point getX] > 0 && [$point getX] < [$die xMax] && [$point getY] > 0 && [$point getY] < [$die yMax]} {
    set notch [list [um [$point getX]] [um [$point getY]]]
  }
}
lassign $notch notch_x notch_y

# Boxes in microns: {x0 y0 x1 y1}
proc box {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

check "outline" {
  if {$notch eq ""} {
    error "the die polygon has no notch"
  }
  set ratio [expr {$width / $height}]
  if {abs($ratio - 1.5) > 0.01} {
    error "aspect [format %.3f $ratio], not 3:2"
  }
  set notch_width [expr {$width - $notch_x}]
  if {abs($notch_width - $width / 4.0) > 1.0 || abs($notch_y - $height / 3.0) > 4.0} {
    error "notch [format %.1f $notch_width] x [format %.1f $notch_y] um, not W/4 x H/3"
  }
}

set notch_box [list $notch_x 0.0 $width $notch_y]

# Memories, found by master class
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}

# Utilization over the L-shaped core
# The 53% target is the starting utilization, which counts the cells that
# synthesis and scan replacement give, the spare cells and the memories.
# Buffers and delay cells from repair and the tie cells that the flow adds
# are counted apart, and the placed total is only bounded, since repair and
# the tree add several points to it.
check "utilization" {
  set core [$block getCoreAreaPolygon]
  set core_points [$core getPoints]
  set area 0.0
  set count [$core_points size]
  for {set i 0} {$i < $count} {incr i} {
    set p [$core_points get $i]
    set q [$core_points get [expr {($i + 1) % $count}]]
    set area [expr {$area + [um [$p getX]] * [um [$q getY]] - [um [$q getX]] * [um [$p getY]]}]
  }
  set area [expr {abs($area) / 2.0}]
  set starting 0.0
  set added 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] in {CORE_SPACER} || [string match *fill* $name]} {
      continue
    }
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
      set starting [expr {$starting + $cell_area}]
    } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name] || [string match sg13g2_tie* $name]} {
      set added [expr {$added + $cell_area}]
    } else {
      set starting [expr {$starting + $cell_area}]
    }
  }
  set utilization [expr {100.0 * $starting / $area}]
  set placed [expr {100.0 * ($starting + $added) / $area}]
  puts "  starting utilization [format %.1f $utilization]%, placed [format %.1f $placed]% of [format %.0f $area] um2"
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    error "[format %.1f $utilization]%, target $target_utilization% within $utilization_tolerance"
  }
  if {$placed > $placed_limit} {
    error "placed [format %.1f $placed]% over $placed_limit%"
  }
}

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

check "notch holds no cell" {
  foreach inst [$block getInsts] {
    if {[overlaps [box [$inst getBBox]] $notch_box]} {
      error "[$inst getName] lies in the notch"
    }
  }
}

check "notch holds no row" {
  foreach row [$block getRows] {
    if {[overlaps [box [$row getBBox]] $notch_box]} {
      error "row [$row getName] crosses the notch"
    }
  }
}

check "notch holds no strap" {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[overlaps [box $shape] $notch_box]} {
          error "[$net getName] has a shape in the notch"
        }
      }
    }
  }
}

check "notch blockages" {
  set placement 0
  foreach blockage [$block getBlockages] {
    set covered [box [$blockage getBBox]]
    lassign $covered x0 y0 x1 y1
    if {![$blockage isSoft] && $x0 <= $notch_x && $y0 <= 0 && $x1 >= $width && $y1 >= $notch_y} {
      set placement 1
    }
  }
  if {!$placement} {
    error "no hard placement blockage covers the notch"
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    lassign [box [$obstruction getBBox]] x0 y0 x1 y1
    if {$x0 <= $notch_x + 1.0 && $y0 <= 0 && $x1 >= $width && $y1 >= $notch_y - 1.0} {
      lappend layers [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [lsearch -exact $layers [$layer getName]] < 0} {
      error "no obstruction on [$layer getName] covers the notch"
    }
  }
}

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

check "memory count" {
  if {[llength $memories] != 4} {
    error "[llength $memories] memories, expected 4"
  }
}

# Pin edge of a placed memory: the side of its bounding box nearest its
# signal pins.
proc pin_edge {inst} {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum [expr {$sum + [um $y]}]
    incr count
  }
  set middle [expr {$sum / $count}]
  return [expr {$middle > ($y0 + $y1) / 2.0 ? "north" : "south"}]
}

check "memory strips" {
  set core [box [$block getCoreArea]]
  lassign $core core_x0 core_y0 core_x1 core_y1
  foreach inst $memories {
    set name [$inst getName]
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "$name is not fixed"
    }
    if {$x0 > $core_x0 + 2 * [um [[$inst getMaster] getWidth]] + 2 * $halo + 1.0} {
      error "$name is not at the west end"
    }
    if {[string match *sym* $name]} {
      if {abs($y0 - $core_y0) > 0.01} { error "$name is not flush with the south edge" }
      if {[pin_edge $inst] ne "north"} { error "$name pins face [pin_edge $inst], not north" }
    } elseif {[string match *byte* $name]} {
      if {abs($y1 - $core_y1) > 0.01} { error "$name is not flush with the north edge" }
      if {[pin_edge $inst] ne "south"} { error "$name pins face [pin_edge $inst], not south" }
    } else {
      error "$name belongs to no strip"
    }
  }
}

check "memory placement legal" {
  set grid [$tech getManufacturingGrid]
  foreach inst $memories {
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "[$inst getName] is off the manufacturing grid"
    }
    set placed [box [$inst getBBox]]
    lassign $placed x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height || [overlaps $placed $notch_box]} {
      error "[$inst getName] lies outside the die"
    }
    foreach other $memories {
      if {$other ne $inst && [overlaps $placed [box [$other getBBox]]]} {
        error "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}

check "memory halos" {
  foreach inst $memories {
    set halo_box [$inst getHalo]
    if {$halo_box eq "NULL"} {
      error "[$inst getName] has no halo"
    }
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set keep [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]
    foreach row [$block getRows] {
      if {[overlaps [box [$row getBBox]] $keep]} {
        error "row [$row getName] enters the halo of [$inst getName]"
      }
    }
    foreach cell [$block getInsts] {
      if {![[$cell getMaster] isBlock] && [overlaps [box [$cell getBBox]] $keep]} {
        error "[$cell getName] sits in the halo of [$inst getName]"
      }
    }
  }
}

check "logic rows at the pin edges" {
  foreach inst $memories {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    if {[pin_edge $inst] eq "north"} {
      set band [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $logic_band}]]
    } else {
      set band [list $x0 [expr {$y0 - $halo - $logic_band}] $x1 [expr {$y0 - $halo}]]
    }
    lassign $band bx0 by0 bx1 by1
    set covered 0.0
    foreach row [$block getRows] {
      lassign [box [$row getBBox]] rx0 ry0 rx1 ry1
      if {$ry0 >= $by0 - 0.01 && $ry1 <= $by1 + 0.01} {
        set covered [expr {$covered + (min($rx1, $bx1) - max($rx0, $bx0)) * ($ry1 - $ry0)}]
      }
    }
    set needed [expr {($bx1 - $bx0) * $logic_band * 0.9}]
    if {$covered < $needed} {
      error "[$inst getName] has [format %.0f $covered] um2 of rows along its pins, needs $logic_band um"
    }
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_box {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set pins [$term getBPins]
  if {[llength $pins] != 1} {
    error "$name has [llength $pins] pins"
  }
  set shapes [[lindex $pins 0] getBoxes]
  return [list [box [lindex $shapes 0]] [[[lindex $shapes 0] getTechLayer] getName]]
}

proc ports_named {pattern} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend found [$term getName]
    }
  }
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  return $found
}

# Edge tests: each gives the pin box and says whether it fits.
set strip_east 0.0
foreach inst $memories {
  set strip_east [expr {max($strip_east, [lindex [box [$inst getBBox]] 2])}]
}
set edges [dict create \
  "smp0_*"    {expr {abs($x1 - $notch_x) < 0.01 && $y1 <= $notch_y}} \
  "smp1_*"    {expr {abs($y0 - $notch_y) < 0.01 && $x0 >= $notch_x}} \
  "byte*"     {expr {abs($y1 - $height) < 0.01 && $x0 >= $strip_east}} \
  "w_*"       {expr {abs($x0) < 0.01 && $y0 >= $height / 3.0 && $y1 <= 0.76 * $height}} \
  "e_*"       {expr {abs($x1 - $width) < 0.01 && $y0 >= $height / 3.0 && $y1 <= 0.76 * $height}} \
  "*clk"      {expr {abs($y0) < 0.01 && $x0 >= $strip_east && $x1 <= $notch_x}} \
  "*rst_n"    {expr {abs($y0) < 0.01 && $x0 >= $strip_east && $x1 <= $notch_x}} \
  "scan*"     {expr {abs($y0) < 0.01 && $x0 >= $strip_east && $x1 <= $notch_x}} \
  "test_mode" {expr {abs($y0) < 0.01 && $x0 >= $strip_east && $x1 <= $notch_x}}]

dict for {pattern test} $edges {
  check "pin side $pattern" {
    foreach name [ports_named $pattern] {
      lassign [pin_box $name] pin layer
      lassign $pin x0 y0 x1 y1
      if {![eval $test]} {
        error "$name at [format {%.2f %.2f} $x0 $y0] on $layer is off its edge"
      }
    }
  }
}

check "pin match" {
  foreach west [ports_named w_*] {
    set east "e_[string range $west 2 end]"
    lassign [pin_box $west] west_box west_layer
    lassign [pin_box $east] east_box east_layer
    lassign $west_box wx0 wy0 wx1 wy1
    lassign $east_box ex0 ey0 ex1 ey1
    if {$west_layer ne $east_layer || abs($wy0 - $ey0) > 0.001 || abs($wy1 - $ey1) > 0.001} {
      error "$east does not match $west"
    }
  }
}

check "every port placed" {
  foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [llength [$term getBPins]] == 0} {
      error "[$term getName] has no pin"
    }
  }
}

# ------------------------------------------------------------------------------
# Power grid layers
# ------------------------------------------------------------------------------

check "supply layers" {
  set top_found 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no $name net"
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer eq $supply_layer} {
          set top_found 1
        } elseif {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $supply_layer] getRoutingLevel]} {
          error "$name has a strap on $layer, above $supply_layer"
        }
      }
    }
    set pin_layers {}
    foreach pin [[$block findBTerm $name] getBPins] {
      foreach shape [$pin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
    if {[lsort -unique $pin_layers] ne $supply_layer} {
      error "$name pins on [lsort -unique $pin_layers], not $supply_layer"
    }
  }
  if {!$top_found} {
    error "no strap on $supply_layer"
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

foreach corner_lib [list \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $corner_lib
}
read_sdc flow/constraints/func.sdc

# Clock of every scan flop
set flop_clocks {}
foreach clock {rx_clk cfg_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend flop_clocks [sta::sta_to_db_inst $cell] $clock
  }
}

# Next scan flop from a net, or "end" at the scan output. Repair may have
# put buffers on a chain net, and each spare flop has a delay cell ahead of
# it, so the search passes through buffers and delay cells.
proc next_on_chain {net end_net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq $end_net} {
      return end
    }
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [$iterm getInst]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([string match *_buf_* $master] || [string match *_dlygate* $master])} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

set on_chain {}
for {set index 0} {$index < 8} {incr index} {
  check "scan chain $index" {
    set clock [lindex $chain_clocks $index]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set end_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set length 0
    set last ""
    while {$net ne $end_net} {
      set next [next_on_chain $net $end_net]
      if {$next eq "end"} {
        break
      }
      if {$next eq ""} {
        error "chain breaks after [expr {$last eq {} ? {the scan input} : [$last getName]}]"
      }
      if {![dict exists $flop_clocks $next] || [dict get $flop_clocks $next] ne $clock} {
        error "[$next getName] is not a $clock flop"
      }
      if {[dict exists $on_chain $next]} {
        error "[$next getName] is on two chains"
      }
      dict set on_chain $next $index
      incr length
      set last $next
      set net [[$next findITerm Q] getNet]
      if {$length > 100000} {
        error "chain does not end"
      }
    }
    if {$last eq ""} {
      error "chain is empty"
    }
    if {[string match *stage1* [$last getName]]} {
      error "chain ends on the synchronizer stage [$last getName]"
    }
    puts "  chain $index: $length $clock flops"
  }
}

check "every flop on a chain" {
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $on_chain $inst]} {
      error "[$inst getName] is on no chain"
    }
  }
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
