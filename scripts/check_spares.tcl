# ==============================================================================
# check_spares.tcl
# Spare cell report and check on each database
# ==============================================================================

# Usage: openroad -no_init -exit scripts/check_spares.tcl
# Inputs by environment: SPARE_ODB (the database), SPARE_PREPARE (optional
# Tcl run on the database first) and SPARE_USED (optional list of the
# spares that a metal revision wired into the logic).

source [file join [file dirname [info script]] .. flow scripts spares.tcl]

set fanout_limit 8
set row_step     10.0
set failures     0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Kinds for the report, by master
set kinds {
  sg13g2_sdfrbpq_1 flop
  sg13g2_inv_2     inverter
  sg13g2_nand2_1   nand2
  sg13g2_nor2_1    nor2
  sg13g2_a21oi_1   aoi21
  sg13g2_mux2_1    mux2
  sg13g2_xor2_1    xor2
  sg13g2_buf_4     buffer
  sg13g2_tiehi     tiehi
  sg13g2_tielo     tielo
}

# Source port of a net, through clock buffers and inverters
proc source_port {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Cell inputs and output ports on a net
proc load_count {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  return $loads
}

# Used list: instance name, then its function
proc read_used {path} {
  set used {}
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regexp {^(\S+)\s*(.*)$} $line -> name function
    if {$function eq ""} {
      fail "$path line $number: $name has no function"
    }
    if {[dict exists $used $name]} {
      fail "$path line $number: $name is listed twice"
    }
    dict set used $name $function
  }
  close $handle
  if {[dict size $used] == 0} {
    fail "$path lists no spare"
  }
  return $used
}

proc check_database {path used listed} {
  global kinds fanout_limit row_step

  read_db $path
  if {[info exists ::env(SPARE_PREPARE)] && $::env(SPARE_PREPARE) ne ""} {
    source $::env(SPARE_PREPARE)
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  puts "== [file tail [file dirname $path]]/[file tail $path]"

  # Expected clusters, from the same sites the flow used
  set sites [spare_sites]
  set masters [spare_masters]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set expected [expr {[llength $sites] * [dict size $masters]}]
  puts "clusters [llength $sites], spare cells [dict size $found] of $expected"

  # Tree built once the rx_clk port drives no flop directly
  set tree_built 1
  set port_net [[$block findBTerm rx_clk] getNet]
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set tree_built 0
    }
  }
  puts "clock tree built: [expr {$tree_built ? {yes} : {no}}]"

  if {$listed} {
    puts "used list $::env(SPARE_USED): [dict size $used] spares"
  }

  # Clusters that the list touches
  set used_clusters {}
  dict for {inst_name function} $used {
    if {[regexp {^spare_(.+)_[^_]+$} $inst_name -> cluster]} {
      dict lappend used_clusters $cluster [string range $inst_name [string length "spare_${cluster}_"] end]
    }
  }
  set unmatched $used

  set counts {}
  set used_counts {}
  set positions {}
  set used_rows {}
  set cluster_rows {}
  foreach site $sites {
    lassign $site name centre_x centre_y clock
    set tie_cells {}
    foreach {cell master pins} $::spare_kit {
      if {[string match tie* $cell]} {
        lappend tie_cells "spare_${name}_$cell"
      }
    }
    set cluster_box {}

    foreach {cell master pins} $::spare_kit {
      set inst_name "spare_${name}_$cell"
      set is_used [dict exists $used $inst_name]
      dict unset unmatched $inst_name
      if {![dict exists $found $inst_name]} {
        fail "$inst_name is missing"
        continue
      }
      set inst [dict get $found $inst_name]
      dict unset found $inst_name
      set actual [[$inst getMaster] getName]
      if {$actual ne $master} {
        fail "$inst_name is $actual, not $master"
      }
      if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "$inst_name is [$inst getPlacementStatus], not fixed"
      }
      set is_flop [string match flop* $cell]
      set is_gate [expr {!$is_flop && ![string match tie* $cell]}]
      if {!$is_used && (!$is_flop || $tree_built) && ![$inst isDoNotTouch]} {
        fail "$inst_name is not don't-touch"
      }

      # Supplies on their nets
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          fail "$inst_name/[[$iterm getMTerm] getName] is on no supply net"
        }
      }

      if {$is_used} {
        if {!$is_gate} {
          fail "$inst_name is listed, but only spare gates can be used"
        }

        # Same row, orientation and abutment as the tie cell that ends the row
        foreach row_cells $::spare_rows {
          set index [lsearch -exact $row_cells $cell]
          if {$index < 0} continue
          set anchor [$block findInst "spare_${name}_[lindex $row_cells end]"]
          if {$anchor eq "NULL"} break
          lassign [$anchor getLocation] expected_x expected_y
          foreach other [lrange $row_cells $index end-1] {
            incr expected_x -[[$db findMaster [dict get $masters $other]] getWidth]
          }
          lassign [$inst getLocation] x y
          if {$x != $expected_x || $y != $expected_y || [$inst getOrient] ne [$anchor getOrient]} {
            fail [format "%s has moved to (%.2f, %.2f) %s from (%.2f, %.2f) %s" $inst_name \
              [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] \
              [expr {$expected_x / double($dbu)}] [expr {$expected_y / double($dbu)}] [$anchor getOrient]]
          }
        }

        # Wired: an input off the cluster's ties and a loaded output
        set wired_inputs 0
        set loads 0
        set pin_nets {}
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] ne "SIGNAL"} continue
          set pin [[$iterm getMTerm] getName]
          set net [$iterm getNet]
          lappend pin_nets "$pin=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
          if {[$iterm isOutputSignal]} {
            set loads [load_count $net]
            continue
          }
          if {$net eq "NULL"} {
            fail "$inst_name/$pin is floating"
            continue
          }
          set driver [$net getFirstOutput]
          if {$driver ne "NULL" && [[$driver getInst] getName] in $tie_cells} {
            continue
          }
          if {$driver eq "NULL" && [llength [$net getBTerms]] == 0} {
            fail "$inst_name/$pin is on [$net getName], which has no driver"
          }
          incr wired_inputs
        }
        if {$wired_inputs == 0} {
          fail "$inst_name is listed but still tied"
        } elseif {$loads == 0} {
          fail "$inst_name is listed but drives nothing"
        }
        set box [$inst getBBox]
        lappend used_rows [list $inst_name [dict get $kinds $master] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $pin_nets]
      } else {
        # Every input pin tied or, for flops, clocked and chained
        set wired 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
          set pin [[$iterm getMTerm] getName]
          set net [$iterm getNet]
          if {$net eq "NULL"} {
            fail "$inst_name/$pin is floating"
            continue
          }
          if {[dict exists $pins $pin]} {
            set tie "spare_${name}_[dict get $pins $pin]"
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[$driver getInst] getName] ne $tie} {
              fail "$inst_name/$pin is not driven by $tie"
              if {$driver ne "NULL" || [llength [$net getBTerms]]} {
                set wired 1
              }
            }
          } elseif {$pin eq "CLK"} {
            set port [source_port $net]
            if {$port ne $clock} {
              fail "$inst_name/CLK is clocked from '$port', not $clock"
            }
          } elseif {$pin eq "SCE"} {
            if {[source_port $net] ne "scan_en"} {
              fail "$inst_name/SCE is not on scan_en"
            }
          } elseif {$pin eq "SCD"} {
            if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
              fail "$inst_name/SCD has no driver"
            }
          } else {
            fail "$inst_name/$pin has no rule"
          }
        }

        # Gate outputs open, flop outputs on their chain alone
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
          set loads [load_count [$iterm getNet]]
          if {$is_gate && $loads > 0} {
            fail "$inst_name/[[$iterm getMTerm] getName] is not open ($loads [expr {$loads == 1 ? {load} : {loads}}])"
            set wired 1
          } elseif {$is_flop && $loads > 1} {
            fail "$inst_name/[[$iterm getMTerm] getName] drives $loads loads, more than its scan chain"
            set wired 1
          }
        }
        if {$wired} {
          fail "$inst_name is wired but not listed"
        }
      }

      # Tie fanout; a used spare may leave its tie with no load
      if {[string match tie* $cell]} {
        set output [$inst findITerm [expr {$cell eq "tiehi" ? "L_HI" : "L_LO"}]]
        set net [$output getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
        if {$loads == 0 && ![dict exists $used_clusters $name]} {
          fail "$inst_name drives nothing"
        } elseif {$loads > $fanout_limit} {
          fail "$inst_name drives $loads inputs, over $fanout_limit"
        }
      }

      set box [$inst getBBox]
      set position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      if {$cluster_box eq ""} {
        set cluster_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $cluster_box x0 y0 x1 y1
        set cluster_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                              [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
      set kind [dict get $kinds $master]
      set kind_list [list $kind]
      if {$kind eq "flop"} {
        lappend kind_list "flop $clock"
      }
      foreach kind $kind_list {
        dict incr counts $kind
        if {$is_used} {
          dict incr used_counts $kind
        } else {
          dict lappend positions $kind $position
        }
      }
    }

    if {$cluster_box ne ""} {
      lassign $cluster_box x0 y0 x1 y1
      set state [expr {[dict exists $used_clusters $name] ? "partly used ([join [dict get $used_clusters $name] {, }])" : "whole"}]
      lappend cluster_rows [list $name [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] $state]
    }
  }
  dict for {name inst} $found {
    fail "$name is no cell of an expected cluster"
  }
  dict for {name function} $unmatched {
    fail "$name is listed but is no spare cell in the database"
  }
  set fixed 0
  set untouchable 0
  set total 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr total
      incr fixed [expr {[$inst getPlacementStatus] eq "FIRM"}]
      incr untouchable [$inst isDoNotTouch]
    }
  }
  puts "fixed $fixed of $total, don't-touch $untouchable of $total"

  # Used spares and clusters
  if {$listed} {
    puts [format "%-20s %-9s %9s %9s  %s" "used spare" kind "x um" "y um" "pin=net"]
    foreach row $used_rows {
      lassign $row inst_name kind x y pin_nets
      puts [format "%-20s %-9s %9.2f %9.2f  %s" $inst_name $kind $x $y [join $pin_nets " "]]
    }
    puts [format "%-8s %9s %9s  %s" cluster "x um" "y um" state]
    foreach row $cluster_rows {
      lassign $row name x y state
      puts [format "%-8s %9.2f %9.2f  %s" $name $x $y $state]
    }
  }

  # Reach of the spares left: every row, sampled along its centre line
  set samples {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    for {set x $x0} {$x < $x1} {set x [expr {$x + $row_step}]} {
      lappend samples $x $y
    }
    lappend samples $x1 $y
  }

  if {$listed} {
    puts [format "%-16s %6s %6s %6s %14s  %s" kind cells used left "row reach um" "at"]
  } else {
    puts [format "%-16s %6s %14s  %s" kind cells "row reach um" "at"]
  }
  foreach kind [lsort [dict keys $counts]] {
    set cells [dict get $counts $kind]
    set used_cells [expr {[dict exists $used_counts $kind] ? [dict get $used_counts $kind] : 0}]
    set left [expr {$cells - $used_cells}]
    set reach -
    set worst_at {}
    if {![string match tie* $kind] && [dict exists $positions $kind]} {
      set worst 0.0
      set points [dict get $positions $kind]
      foreach {x y} $samples {
        set nearest 1e9
        foreach point $points {
          lassign $point px py
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest > $worst} {
          set worst $nearest
          set worst_at [format "(%.0f, %.0f)" $x $y]
        }
      }
      set reach [format %.1f $worst]
    }
    if {$listed} {
      puts [string trimright [format "%-16s %6d %6d %6d %14s  %s" $kind $cells $used_cells $left $reach $worst_at]]
    } else {
      puts [string trimright [format "%-16s %6d %14s  %s" $kind $cells $reach $worst_at]]
    }
  }
}

# ------------------------------------------------------------------------------
# Used list
# ------------------------------------------------------------------------------

set used {}
set used_path [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set listed [expr {$used_path ne ""}]
if {$listed} {
  if {[file isfile $used_path]} {
    set used [read_used $used_path]
  } else {
    fail "no used list '$used_path'"
  }
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

set path [expr {[info exists ::env(SPARE_ODB)] ? $::env(SPARE_ODB) : ""}]
if {$path eq "" || ![file exists $path]} {
  fail "no database '$path'"
} elseif {$listed && ![file isfile $used_path]} {
  puts "database not checked without its used list"
} else {
  check_database $path $used $listed
}

if {$failures > 0} {
  puts "SPARES FAIL ($failures)"
  exit 1
}
puts "SPARES PASS"
