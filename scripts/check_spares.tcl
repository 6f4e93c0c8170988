# ==============================================================================
# check_spares.tcl
# Spare cell report and check on each database
# ==============================================================================

# Usage: openroad -no_init -exit scripts/check_spares.tcl
# Inputs by environment: SPARE_ODB (the database) and SPARE_PREPARE
# (optional Tcl run on the database first).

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

proc check_database {path} {
  global kinds fanout_limit row_step

  read_db $path
  if {[info exists ::env(SPARE_PREPARE)] && $::env(SPARE_PREPARE) ne ""} {
    source $::env(SPARE_PREPARE)
  }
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

  set counts {}
  set positions {}
  foreach site $sites {
    lassign $site name centre_x centre_y clock
    foreach {cell master pins} $::spare_kit {
      set inst_name "spare_${name}_$cell"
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
      if {(!$is_flop || $tree_built) && ![$inst isDoNotTouch]} {
        fail "$inst_name is not don't-touch"
      }

      # Supplies on their nets
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          fail "$inst_name/[[$iterm getMTerm] getName] is on no supply net"
        }
      }

      # Every input pin tied or, for flops, clocked and chained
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

      # Tie fanout
      if {[string match tie* $cell]} {
        set output [$inst findITerm [expr {$cell eq "tiehi" ? "L_HI" : "L_LO"}]]
        set net [$output getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
        if {$loads == 0} {
          fail "$inst_name drives nothing"
        } elseif {$loads > $fanout_limit} {
          fail "$inst_name drives $loads inputs, over $fanout_limit"
        }
      }

      set box [$inst getBBox]
      set position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      set kind [dict get $kinds $master]
      set kind_list [list $kind]
      if {$kind eq "flop"} {
        lappend kind_list "flop $clock"
      }
      foreach kind $kind_list {
        dict incr counts $kind
        dict lappend positions $kind $position
      }
    }
  }
  dict for {name inst} $found {
    fail "$name is no cell of an expected cluster"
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

  # Reach: every row, sampled along its centre line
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

  puts [format "%-16s %6s %14s  %s" kind cells "row reach um" "at"]
  foreach kind [lsort [dict keys $counts]] {
    if {[string match tie* $kind]} {
      puts [format "%-16s %6d %14s" $kind [dict get $counts $kind] -]
      continue
    }
    set worst 0.0
    set worst_at {}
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
    puts [format "%-16s %6d %14.1f  %s" $kind [dict get $counts $kind] $worst $worst_at]
  }
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

set path [expr {[info exists ::env(SPARE_ODB)] ? $::env(SPARE_ODB) : ""}]
if {$path eq "" || ![file exists $path]} {
  fail "no database '$path'"
} else {
  check_database $path
}

if {$failures > 0} {
  puts "SPARES FAIL ($failures)"
  exit 1
}
puts "SPARES PASS"
