# ==============================================================================
# pins.tcl
# Signal pin placement by port group and edge
# ==============================================================================

# The die is the L-shaped polygon itself (initialize_floorplan in polygon
# mode), so the notch's two inner edges are die boundary and the sample pins
# sit on the boundary, not inside a rectangle. The pin placer's regions name
# only the left, right, top and bottom sides, so every pin is placed here
# with place_pin at a computed location, and running this file as the
# footprint script makes the flow skip its own pin placement.

source [file join [file dirname [info script]] geometry.tcl]

set geometry [brx_geometry]
set width  [dict get $geometry width]
set height [dict get $geometry height]
lassign [dict get $geometry notch] notch_x notch_y
lassign [dict get $geometry core] core_left core_bottom core_right core_top
set halo [dict get $geometry halo]

# Pin shapes
# Pins on vertical edges use Metal3 and pins on horizontal edges Metal2,
# each centred on a routing track of its layer. ORFS sources this file inside
# a procedure, so the shapes live in the global namespace.
set ::pin_width  0.24
set ::pin_length 1.00
set ::track_y    0.42
set ::track_x    0.48

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend matched [$term getName]
      }
    }
    set matched [lsort -dictionary $matched]
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

# Positions
# Spread the ports evenly from start to end along an edge, on tracks.
proc track_positions {count start end pitch} {
  set step [expr {($end - $start) / double($count + 1)}]
  set positions {}
  for {set i 1} {$i <= $count} {incr i} {
    set position [expr {round(($start + $i * $step) / $pitch) * $pitch}]
    lappend positions $position
  }
  return $positions
}

# Vertical edge
# inside is -1 where the die lies west of the edge and +1 where it lies east.
proc place_on_vertical {ports edge_x inside start end} {
  global pin_width pin_length track_y
  set centre [expr {$edge_x + $inside * $pin_length / 2.0}]
  set placed {}
  foreach port $ports y [track_positions [llength $ports] $start $end $track_y] {
    place_pin -pin_name $port -layer Metal3 -location [list $centre $y] -pin_size [list $pin_length $pin_width]
    dict set placed $port $y
  }
  return $placed
}

# Horizontal edge
# inside is -1 where the die lies south of the edge and +1 where it lies north.
proc place_on_horizontal {ports edge_y inside start end} {
  global pin_width pin_length track_x
  set centre [expr {$edge_y + $inside * $pin_length / 2.0}]
  foreach port $ports x [track_positions [llength $ports] $start $end $track_x] {
    place_pin -pin_name $port -layer Metal2 -location [list $x $centre] -pin_size [list $pin_width $pin_length]
  }
}

# ------------------------------------------------------------------------------
# Samples on the notch's inner edges
# ------------------------------------------------------------------------------

place_on_vertical [ports_matching smp0_*] $notch_x -1 $core_bottom [expr {$notch_y - $halo}]
place_on_horizontal [ports_matching smp1_*] $notch_y 1 [expr {$notch_x + $halo}] $core_right

# ------------------------------------------------------------------------------
# Bytes on the north edge east of the byte strip
# ------------------------------------------------------------------------------

set byte_start [expr {[lindex [dict get $geometry byte_strip] 2] + $halo}]
set byte_middle [expr {($byte_start + $core_right) / 2.0}]
place_on_horizontal [ports_matching byte0_*] $height -1 $byte_start $byte_middle
place_on_horizontal [ports_matching byte1_*] $height -1 $byte_middle $core_right

# ------------------------------------------------------------------------------
# Chained ports in the band from H/3 to 0.75 H
# ------------------------------------------------------------------------------

# Every east output takes exactly the offset, layer and width of its west
# input, so abutted instances connect without routing.
set west_ports [ports_matching {w_req_* w_rsp_* w_ts*}]
set east_ports [ports_matching {e_req_* e_rsp_* e_ts*}]
if {[llength $west_ports] != [llength $east_ports]} {
  error "[llength $west_ports] west chain ports against [llength $east_ports] east"
}
set band_bottom [expr {$height / 3.0}]
set band_top    [expr {0.75 * $height}]
set west_rows [place_on_vertical $west_ports 0.0 1 $band_bottom $band_top]
dict for {west y} $west_rows {
  set east "e_[string range $west 2 end]"
  if {[lsearch -exact $east_ports $east] < 0} {
    error "$west has no east partner $east"
  }
  place_pin -pin_name $east -layer Metal3 -location [list [expr {$width - $::pin_length / 2.0}] $y] \
    -pin_size [list $::pin_length $::pin_width]
}

# ------------------------------------------------------------------------------
# Clocks, resets and scan on the south edge
# ------------------------------------------------------------------------------

# The clocks sit in the middle of the run, between the symbol strip and the
# notch, so the rx_clk trunk starts as near the core's centre as the edge allows.
set south_start [expr {[lindex [dict get $geometry symbol_strip] 2] + $halo}]
set south_ports [concat \
  [ports_matching {scan_in*}] \
  [ports_matching {scan_en test_mode rx_rst_n rx_clk cfg_clk cfg_rst_n}] \
  [ports_matching {scan_out*}]]
place_on_horizontal $south_ports 0.0 1 $south_start [expr {$notch_x - $halo}]

# Every port placed
set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [llength [$term getBPins]] == 0} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "ports left unplaced: $unplaced"
}
