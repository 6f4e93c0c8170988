# ==============================================================================
# check_insertion.tcl
# rx_clk insertion delay against its cap
# ==============================================================================

# Usage: openroad -no_init -exit scripts/check_insertion.tcl
# Inputs by environment: INSERTION_ODB (database after the tree) and
# INSERTION_LIMIT (optional cap in ns, the specification's 2.7 by default).

set odb_path $::env(INSERTION_ODB)
set limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 2.7}]
if {![file readable $odb_path]} {
  error "no database at $odb_path"
}

# ------------------------------------------------------------------------------
# Slow corner
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $odb_path
source $platform/setRC.tcl

# Port budgets in the SDC count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

proc clock_sinks {clock} {
  set flops {}
  set memories {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= 0.0 || $arrival > 100.0} {
      error "[get_full_name $pin] has no usable $clock arrival ($arrival)"
    }
    if {[$master isBlock]} {
      lappend memories [list [get_full_name $pin] $arrival]
    } else {
      lappend flops [list [get_full_name $pin] $arrival]
    }
  }
  return [list $flops $memories]
}

proc summary {label sinks} {
  set values {}
  foreach sink $sinks {
    lappend values [lindex $sink 1]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "%-24s %6d %8.3f %8.3f %8.3f" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

if {![get_property [get_clocks rx_clk] is_propagated]} {
  error "rx_clk is not propagated"
}
lassign [clock_sinks rx_clk] rx_flops rx_memories
lassign [clock_sinks cfg_clk] cfg_flops cfg_memories
if {[llength $rx_flops] == 0 || [llength $cfg_flops] == 0} {
  error "no flops found on rx_clk or cfg_clk"
}
if {[llength $rx_memories] != 4} {
  error "expected 4 memory clock pins on rx_clk, found [llength $rx_memories]"
}

puts "\nClock arrival at the slow corner in ns, [file tail $odb_path]\n"
puts [format "%-24s %6s %8s %8s %8s" sinks count min mean max]
summary "rx_clk flops" $rx_flops
summary "rx_clk memories" $rx_memories
summary "cfg_clk flops" $cfg_flops
puts ""
foreach sink [lsort -real -index 1 $rx_memories] {
  puts [format "%-40s %8.3f" {*}$sink]
}
set latest [lindex [lsort -real -index 1 $rx_flops] end]
puts [format "%-40s %8.3f  latest rx_clk flop" {*}$latest]
puts ""

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------

# Each rx_clk flop behind a clock gate is traced up the tree through clock
# buffers to its gate. A gate's branch is listed with its latest flop, and
# those later than the branch mark (2.6 ns, 0.1 ns under the cap) are
# flagged, since a gated group there goes back to its hold multiplexer.
set branch_mark [expr {[info exists ::env(INSERTION_BRANCH)] ? $::env(INSERTION_BRANCH) : 2.6}]
set branches [dict create]
foreach sink $rx_flops {
  lassign $sink name arrival
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set gate ""
  while {$gate eq ""} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[$master getName] eq "sg13g2_slgcp_1"} {
      set gate [[$driver getInst] getName]
    } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      set iterm [[$driver getInst] findITerm A]
    } else {
      break
    }
  }
  if {$gate eq ""} {
    continue
  }
  if {![dict exists $branches $gate] || [lindex [dict get $branches $gate] 1] < $arrival} {
    dict set branches $gate [list $name $arrival [expr {[dict exists $branches $gate] ? [lindex [dict get $branches $gate] 2] + 1 : 1}]]
  } else {
    dict set branches $gate [lreplace [dict get $branches $gate] 2 2 [expr {[lindex [dict get $branches $gate] 2] + 1}]]
  }
}
puts "Gated branches: [dict size $branches] clock gates, latest flop of each in ns"
set flagged 0
foreach gate [lsort [dict keys $branches]] {
  lassign [dict get $branches $gate] name arrival count
  set mark [expr {$arrival > $branch_mark ? "over $branch_mark" : ""}]
  if {$mark ne ""} {
    incr flagged
  }
  puts [format "  %-56s %5d %8.3f  %s" $gate $count $arrival $mark]
}
puts "Gated branches over $branch_mark ns: $flagged"
puts ""

# Clock buffers by size, on both trees and below every gate
set counts [dict create]
set pending {}
foreach port {rx_clk cfg_clk} {
  lappend pending [[[ord::get_db_block] findBTerm $port] getNet]
}
set seen [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set buffer [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
    if {$buffer} {
      dict incr counts $master
    }
    if {$buffer || $master eq "sg13g2_slgcp_1"} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}
puts "Clock buffers by size:"
foreach master [lsort [dict keys $counts]] {
  puts [format "  %-16s %6d" $master [dict get $counts $master]]
}
puts ""

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

lassign $latest pin arrival
if {$arrival > $limit} {
  puts [format "INSERTION FAIL latest rx_clk flop arrival %.3f ns exceeds %.3f ns" $arrival $limit]
  exit 1
}
puts [format "INSERTION PASS latest rx_clk flop arrival %.3f ns within %.3f ns" $arrival $limit]
