# ==============================================================================
# spares.tcl
# Spare cell clusters for metal-only changes
# ==============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# Cluster contents
# Name suffix, master and the pins that are tied, as {pin tie} pairs. The
# flops hold 0 with their reset held inactive, and are stitched into the
# scan chains like every other flop. Each tie cell drives at most eight
# inputs, the Liberty fanout limit.
set ::spare_kit {
  flop0  sg13g2_sdfrbpq_1 {D tielo0 RESET_B tiehi}
  flop1  sg13g2_sdfrbpq_1 {D tielo0 RESET_B tiehi}
  inv0   sg13g2_inv_2     {A tielo0}
  inv1   sg13g2_inv_2     {A tielo0}
  nand0  sg13g2_nand2_1   {A tielo0 B tielo0}
  nand1  sg13g2_nand2_1   {A tielo0 B tielo0}
  nor0   sg13g2_nor2_1    {A tielo1 B tielo1}
  nor1   sg13g2_nor2_1    {A tielo1 B tielo1}
  aoi    sg13g2_a21oi_1   {A1 tielo1 A2 tielo1 B1 tielo1}
  mux    sg13g2_mux2_1    {A0 tielo1 A1 tielo2 S tielo2}
  xor    sg13g2_xor2_1    {A tielo2 B tielo2}
  buf    sg13g2_buf_4     {A tielo2}
  tiehi  sg13g2_tiehi     {}
  tielo0 sg13g2_tielo     {}
  tielo1 sg13g2_tielo     {}
  tielo2 sg13g2_tielo     {}
}

# Cells of the cluster's lower and upper row, west to east
set ::spare_rows {
  {flop0 inv0 nand0 nor0 aoi mux tiehi tielo0}
  {flop1 inv1 nand1 nor1 xor buf tielo1 tielo2}
}

# Grid over the L
# Staggered columns and rows, the outer rows on the core's edges. A point
# that falls in the notch or on a memory strip with its halo moves to the
# nearest edge outside it, and a point within 80 um of an earlier one is
# dropped. With 6 columns and 10 rows every row lies within about 145 um of
# Manhattan route of a cluster.
set ::spare_columns 6
set ::spare_grid_rows 10
set ::spare_inset 12.0
set ::spare_clearance 20.0
set ::spare_spacing 80.0

proc spare_keepouts {geometry} {
  lassign [dict get $geometry core] left bottom right top
  lassign [dict get $geometry notch] notch_x notch_y
  set halo [dict get $geometry halo]
  set margin [expr {$left}]
  set keepouts {}
  lappend keepouts [list [expr {$notch_x - $margin}] -1e9 1e9 [expr {$notch_y + $margin}]]
  lassign [dict get $geometry symbol_strip] x0 y0 x1 y1
  lappend keepouts [list -1e9 -1e9 [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  lassign [dict get $geometry byte_strip] x0 y0 x1 y1
  lappend keepouts [list -1e9 [expr {$y0 - $halo}] [expr {$x1 + $halo}] 1e9]
  return $keepouts
}

proc spare_push {x y keepouts clearance} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves {}
    if {$x0 > -1e8} { lappend moves [list [expr {$x - $x0}] [expr {$x0 - $clearance}] $y] }
    if {$x1 < 1e8}  { lappend moves [list [expr {$x1 - $x}] [expr {$x1 + $clearance}] $y] }
    if {$y0 > -1e8} { lappend moves [list [expr {$y - $y0}] $x [expr {$y0 - $clearance}]] }
    if {$y1 < 1e8}  { lappend moves [list [expr {$y1 - $y}] $x [expr {$y1 + $clearance}]] }
    lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
  }
  return [list $x $y]
}

# Port group centre, from the pins' shapes
proc spare_port_centre {patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach term [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        set matched 1
      }
    }
    if {!$matched} continue
    foreach pin [$term getBPins] {
      set box [$pin getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      incr count
    }
  }
  if {$count == 0} {
    error "no pin matches $patterns"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Cluster sites: name, centre in um and flop clock
proc spare_sites {} {
  set geometry [brx_geometry]
  lassign [dict get $geometry core] left bottom right top
  lassign [dict get $geometry notch] notch_x notch_y
  set margin $left
  set inset $::spare_inset
  set keepouts [spare_keepouts $geometry]
  set sites {}

  # Grid
  set dx [expr {($right - $left - 2 * $inset) / $::spare_columns}]
  set dy [expr {($top - $bottom - 2 * $inset) / ($::spare_grid_rows - 1)}]
  set points {}
  for {set row 0} {$row < $::spare_grid_rows} {incr row} {
    set y [expr {$bottom + $inset + $row * $dy}]
    set offset [expr {$row % 2 ? 0.0 : 0.5}]
    for {set column 0} {$column <= $::spare_columns} {incr column} {
      set x [expr {$left + $inset + ($column + $offset) * $dx}]
      if {$x > $right - $inset + 1.0} continue
      lassign [spare_push $x $y $keepouts $::spare_clearance] site_x site_y
      set near 0
      foreach point $points {
        lassign $point px py
        if {abs($px - $site_x) + abs($py - $site_y) < $::spare_spacing} {
          set near 1
        }
      }
      if {!$near} {
        lappend points [list $site_x $site_y]
      }
    }
  }
  set index 0
  foreach point $points {
    lappend sites [list [format g%02d $index] {*}$point rx_clk]
    incr index
  }

  # Beside each port group, inside the core edge that holds it
  set edge [expr {$inset + 20.0}]
  lassign [spare_port_centre {byte0_* byte1_*}] x y
  lappend sites [list bytes $x [expr {$top - $edge}] rx_clk]
  lassign [spare_port_centre {w_req_* w_rsp_* w_ts*}] x y
  lappend sites [list west [expr {$left + $edge}] $y cfg_clk]
  lassign [spare_port_centre {e_req_* e_rsp_* e_ts*}] x y
  lappend sites [list east [expr {$right - $edge}] $y cfg_clk]
  lassign [spare_port_centre {smp0_*}] x y
  lappend sites [list smp0 [expr {$notch_x - $margin - $edge}] $y rx_clk]
  lassign [spare_port_centre {smp1_*}] x y
  lappend sites [list smp1 $x [expr {$notch_y + $margin + $edge}] rx_clk]
  return $sites
}

# ------------------------------------------------------------------------------
# Creation
# ------------------------------------------------------------------------------

# Two stacked rows that both span x0..x1 at the row pair's base y
proc spare_row_pair {block x0 x1 y} {
  set found {}
  foreach level {0 1} {
    set match ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
        set match $row
      }
    }
    if {$match eq ""} {
      return {}
    }
    lappend found $match
    set y [[$match getBBox] yMax]
  }
  return $found
}

proc spare_create {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set width 0
  foreach names $::spare_rows {
    set row_width 0
    foreach name $names {
      set master [$db findMaster [dict get [spare_masters] $name]]
      incr row_width [$master getWidth]
    }
    set width [expr {max($width, $row_width)}]
  }

  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set origin_x [$core xMin]
  set origin_y [$core yMin]

  set clocks {}
  foreach clock {rx_clk cfg_clk} {
    set net [[$block findBTerm $clock] getNet]
    if {$net eq "NULL"} {
      error "$clock has no net"
    }
    dict set clocks $clock $net
  }
  set scan_enable [[$block findBTerm scan_en] getNet]

  set placed {}
  set clusters {}
  set count 0
  foreach site [spare_sites] {
    lassign $site name centre_x centre_y clock

    # Lower left on the site grid, on a row pair that spans the cluster,
    # clear of the clusters placed before; the search steps east and west
    # a site group at a time.
    set base_x [expr {$origin_x + round(($centre_x * $dbu - $width / 2.0 - $origin_x) / $site_width) * $site_width}]
    set base_y [expr {$origin_y + round(($centre_y * $dbu - $row_height - $origin_y) / $row_height) * $row_height}]
    set rows {}
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10} {
      foreach shift {0 1 -1 2 -2} {
        set x [expr {$base_x + $step * 20 * $site_width}]
        set y [expr {$base_y + $shift * 2 * $row_height}]
        set box [list $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]
        set clear 1
        foreach other $placed {
          lassign $other ox0 oy0 ox1 oy1
          if {$x < $ox1 + 10 * $site_width && $ox0 < $x + $width + 10 * $site_width && $y < $oy1 && $oy0 < $y + 2 * $row_height} {
            set clear 0
          }
        }
        if {!$clear} continue
        set rows [spare_row_pair $block $x [expr {$x + $width}] $y]
        if {[llength $rows]} break
      }
      if {[llength $rows]} break
    }
    if {![llength $rows]} {
      error "spare cluster $name: no free row pair near ([format %.1f $centre_x], [format %.1f $centre_y])"
    }
    lappend placed $box

    # Cells, row by row
    set insts {}
    foreach names $::spare_rows row $rows {
      set cursor $x
      foreach cell $names {
        set master [$db findMaster [dict get [spare_masters] $cell]]
        set inst [odb::dbInst_create $block $master "spare_${name}_$cell"]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        set cursor [expr {$cursor + [$master getWidth]}]
        dict set insts $cell $inst
        incr count
      }
    }

    # Tie nets
    set ties {}
    foreach tie {tiehi tielo0 tielo1 tielo2} {
      set inst [dict get $insts $tie]
      set net [odb::dbNet_create $block "spare_${name}_${tie}_net"]
      [$inst findITerm [expr {$tie eq "tiehi" ? "L_HI" : "L_LO"}]] connect $net
      dict set ties $tie $net
    }
    foreach {cell master pins} $::spare_kit {
      set inst [dict get $insts $cell]
      foreach {pin tie} $pins {
        [$inst findITerm $pin] connect [dict get $ties $tie]
      }
    }

    # Flop clocks and scan enable; the chains are stitched next
    foreach cell {flop0 flop1} {
      set inst [dict get $insts $cell]
      [$inst findITerm CLK] connect [dict get $clocks $clock]
      [$inst findITerm SCE] connect $scan_enable
    }

    lappend clusters $insts
  }

  # Supplies go on before don't-touch, which global_connect respects.
  # Gates and ties then stay as they are; the flops are left free for
  # stitching and the tree.
  global_connect
  foreach insts $clusters {
    dict for {cell inst} $insts {
      if {![string match flop* $cell]} {
        $inst setDoNotTouch 1
      }
    }
  }
  return $count
}

proc spare_masters {} {
  set masters {}
  foreach {cell master pins} $::spare_kit {
    dict set masters $cell $master
  }
  return $masters
}

# Spare flops, for the tree stage's script
proc spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}
