# ==============================================================================
# capture_table.tcl
# Clock gates and scan states for the capture test
# ==============================================================================

# Sourced by netlist.tcl as its SCAN_EDIT, after the chains are traced, with
# block, chains and out_dir set. Inputs by environment: SCAN_LIBERTY (cell
# functions), SCAN_CAPTURE_GATES (gates wanted), SCAN_CAPTURE_EDIT (optional
# edit scripts, sourced in order after the table is written).

set capture_wanted 4
if {[info exists ::env(SCAN_CAPTURE_GATES)] && $::env(SCAN_CAPTURE_GATES) ne ""} {
  set capture_wanted $::env(SCAN_CAPTURE_GATES)
}
interp recursionlimit {} 20000

# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------

# Liberty functions become Tcl expressions over an array of pin values.
# Sequential pins (functions of IQ or IQN) are left out.
proc read_functions {path} {
  set functions {}
  set cell ""
  set pin ""
  set handle [open $path r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> text]} {
      if {[regexp {IQ|int_} $text]} {
        continue
      }
      if {![regexp {^[\w\s()!*+^]+$} $text]} {
        error "unexpected function $text on $cell/$pin"
      }
      set inputs [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $text]]
      regsub -all {([A-Za-z_]\w*)} $text {$value(\1)} body
      set body [string map {* & + |} $body]
      dict set functions $cell $pin [list $inputs $body]
    }
  }
  close $handle
  return $functions
}

proc apply_function {inputs body pins} {
  array set value $pins
  return [expr $body]
}

set cell_functions [read_functions $::env(SCAN_LIBERTY)]

# ------------------------------------------------------------------------------
# Capture values
# ------------------------------------------------------------------------------

# The testbench holds every input port low in capture except these.
set capture_high {rx_rst_n cfg_rst_n test_mode}
set clock_ports  {rx_clk cfg_clk}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# Value of a net for the flop state in ::state (flops not in it are 0), as
# 0, 1 or x. Memories, latches and clocks give x.
proc net_value {net} {
  global cell_functions capture_high clock_ports memo state
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  set result x
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach term [$net getBTerms] {
      set name [$term getName]
      if {[$term getIoType] eq "INPUT" && $name ni $clock_ports} {
        set result [expr {$name in $capture_high}]
      }
    }
  } else {
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "Q"} {
      set result 0
      if {[info exists state($inst)]} {
        set result $state($inst)
      }
    } elseif {[dict exists $cell_functions $cell $pin]} {
      lassign [dict get $cell_functions $cell $pin] inputs body
      set pins {}
      set unknown {}
      foreach input $inputs {
        set value [net_value [[$inst findITerm $input] getNet]]
        if {$value eq "x"} {
          lappend unknown $input
        }
        lappend pins $input $value
      }

      # An unknown input decides the output only if both of its values do.
      set results {}
      for {set code 0} {$code < (1 << [llength $unknown])} {incr code} {
        set trial [dict create {*}$pins]
        for {set bit 0} {$bit < [llength $unknown]} {incr bit} {
          dict set trial [lindex $unknown $bit] [expr {($code >> $bit) & 1}]
        }
        lappend results [apply_function $inputs $body $trial]
      }
      if {[llength [lsort -unique $results]] == 1} {
        set result [lindex $results 0]
      }
    }
  }
  set memo($net) $result
  return $result
}

proc evaluate {nets assignment} {
  global memo state
  array unset memo
  array unset state
  array set state $assignment
  set values {}
  foreach net $nets {
    lappend values [net_value $net]
  }
  return $values
}

# ------------------------------------------------------------------------------
# Gate structure
# ------------------------------------------------------------------------------

proc buffer_function {cell_functions cell pin} {
  if {![dict exists $cell_functions $cell $pin]} {
    return ""
  }
  lassign [dict get $cell_functions $cell $pin] inputs body
  if {[llength $inputs] != 1} {
    return ""
  }
  switch -- $body {
    {$value(A)} { return buffer }
    {!($value(A))} { return inverter }
  }
  return ""
}

proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Clock port behind a gate's CLK pin, through the clock tree
proc clock_source {inst} {
  global cell_functions
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports {}
      foreach term [$net getBTerms] {
        lappend ports [$term getName]
      }
      return [lindex $ports 0]
    }
    set driving [$driver getInst]
    set kind [buffer_function $cell_functions [[$driving getMaster] getName] [[$driver getMTerm] getName]]
    if {$kind ne "buffer"} {
      return ""
    }
    set net [[$driving findITerm A] getNet]
  }
  return ""
}

# Flops on a gate's GCLK net, through clock buffers. Anything else on the
# tree makes the gate unusable.
proc gated_flops {inst} {
  global cell_functions
  set flops {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      return {}
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set cell [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $load] && $pin eq "CLK"} {
        lappend flops $load
      } elseif {[buffer_function $cell_functions $cell X] eq "buffer"} {
        lappend nets [[$load findITerm X] getNet]
      } else {
        return {}
      }
    }
  }
  return [lsort -command by_name $flops]
}

# Flops, ports and cells of a gate's enable cone. Anything else in it (a
# memory, a latch, a clock, an open net) makes the gate unusable.
proc enable_cone {inst} {
  global cell_functions capture_high clock_ports
  set flops {}
  set ports {}
  set cells 0
  set seen {}
  set nets [list [[$inst findITerm GATE] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      return {}
    }
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set terms [$net getBTerms]
      if {[llength $terms] != 1 || [[lindex $terms 0] getIoType] ne "INPUT"} {
        return {}
      }
      set name [[lindex $terms 0] getName]
      if {$name in $clock_ports} {
        return {}
      }
      lappend ports $name
      continue
    }
    set driving [$driver getInst]
    set cell [[$driving getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[is_scan_flop $driving] && $pin eq "Q"} {
      lappend flops $driving
    } elseif {[dict exists $cell_functions $cell $pin]} {
      incr cells
      foreach input [lindex [dict get $cell_functions $cell $pin] 0] {
        lappend nets [[$driving findITerm $input] getNet]
      }
    } else {
      return {}
    }
  }
  return [list [lsort -unique -command by_name $flops] [lsort -unique $ports] $cells]
}

# ------------------------------------------------------------------------------
# Enable states
# ------------------------------------------------------------------------------

# Flop values that meet a list of goals (net and value pairs), found by
# justifying each goal back through the cone, depth first with backtracking,
# in a dict of the nets and flops fixed so far. Returns an empty dict when no
# values are found within the step budget.
proc justify {goals known} {
  global cell_functions capture_high clock_ports steps
  if {[incr steps -1] < 0} {
    return {}
  }
  if {[llength $goals] == 0} {
    return $known
  }
  set goals [lassign $goals net value]
  if {[dict exists $known $net]} {
    if {[dict get $known $net] != $value} {
      return {}
    }
    return [justify $goals $known]
  }
  dict set known $net $value

  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set name [[lindex [$net getBTerms] 0] getName]
    if {$name in $clock_ports || [expr {$name in $capture_high}] != $value} {
      return {}
    }
    return [justify $goals $known]
  }
  set inst [$driver getInst]
  if {[is_scan_flop $inst]} {
    if {[dict exists $known $inst] && [dict get $known $inst] != $value} {
      return {}
    }
    dict set known $inst $value
    return [justify $goals $known]
  }

  set cell [[$inst getMaster] getName]
  lassign [dict get $cell_functions $cell [[$driver getMTerm] getName]] inputs body
  for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
    set pins {}
    set bit 0
    foreach input $inputs {
      lappend pins $input [expr {($code >> $bit) & 1}]
      incr bit
    }
    if {[apply_function $inputs $body $pins] != $value} {
      continue
    }
    set more {}
    foreach {input level} $pins {
      lappend more [[$inst findITerm $input] getNet] $level
    }
    set result [justify [concat $more $goals] $known]
    if {$result ne ""} {
      return $result
    }
  }
  return {}
}

# Two states of the cone flops that differ in one flop, outside the gated
# group, and set the enable 0 and 1. The first state tried is the justified
# enable-high one, the rest are random (with a fixed seed, so every run picks
# the same), and each is compared with its one-flop neighbours.
proc enable_pair {enable cone gated} {
  global steps
  set steps 20000
  set known [justify [list $enable 1] {}]
  expr {srand(20)}
  for {set trial 0} {$trial < 32} {incr trial} {
    set assignment {}
    foreach flop $cone {
      if {$trial == 0} {
        set bit [expr {[dict exists $known $flop] ? [dict get $known $flop] : 0}]
      } else {
        set bit [expr {int(rand() * 2)}]
      }
      lappend assignment $flop $bit
    }
    set base [lindex [evaluate [list $enable] $assignment] 0]
    if {$base eq "x"} {
      continue
    }
    foreach flop $cone {
      if {$flop in $gated} {
        continue
      }
      set flipped [dict replace $assignment $flop [expr {1 - [dict get $assignment $flop]}]]
      set other [lindex [evaluate [list $enable] $flipped] 0]
      if {$other eq "x" || $other == $base} {
        continue
      }
      if {$base == 0} {
        return [list $assignment $flipped $flop]
      }
      return [list $flipped $assignment $flop]
    }
  }
  return {}
}

# Gated flop values. Each fill is scored by the gated flops whose D differs
# from their value in both captures, so that a gate passing the enable-low
# capture shows, and so does a load in the enable-high one.
proc gated_fill {gated cone_low cone_high} {
  set best {}
  set best_score 0
  set free {}
  foreach flop $gated {
    if {![dict exists $cone_low $flop]} {
      lappend free $flop
    }
  }
  set d_nets {}
  foreach flop $gated {
    lappend d_nets [[$flop findITerm D] getNet]
  }
  foreach pattern {0 1 01 10} {
    set fill {}
    set index 0
    foreach flop $free {
      set bits [split $pattern ""]
      dict set fill $flop [lindex $bits [expr {$index % [llength $bits]}]]
      incr index
    }
    set low  [dict merge $cone_low $fill]
    set high [dict merge $cone_high $fill]
    set d_low  [evaluate $d_nets $low]
    set d_high [evaluate $d_nets $high]
    set changed_low 0
    set changed_high 0
    foreach flop $gated value_low $d_low value_high $d_high {
      if {$value_low ne "x" && $value_low != [dict get $low $flop]} {
        incr changed_low
      }
      if {$value_high ne "x" && $value_high != [dict get $high $flop]} {
        incr changed_high
      }
    }
    set score [expr {min($changed_low, $changed_high)}]
    if {$score > $best_score} {
      set best_score $score
      set best [list $fill $changed_low $changed_high]
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Gate choice
# ------------------------------------------------------------------------------

set positions {}
dict for {index flops} $chains {
  set position 0
  foreach inst $flops {
    dict set positions $inst [list $index $position]
    incr position
  }
}

set candidates {}
set refused {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set name [$inst getName]
  set clock [clock_source $inst]
  if {$clock ni {rx_clk cfg_clk}} {
    dict set refused $name "clock from [expr {$clock eq {} ? {logic} : $clock}]"
    continue
  }
  set gated [gated_flops $inst]
  if {[llength $gated] < 4} {
    dict set refused $name "[llength $gated] plain flops behind it"
    continue
  }
  set cone [enable_cone $inst]
  if {$cone eq ""} {
    dict set refused $name "enable cone not from scan flops and ports"
    continue
  }
  lassign $cone cone_flops cone_ports cone_cells
  if {[llength $cone_flops] == 0 || [llength $cone_flops] > 32} {
    dict set refused $name "[llength $cone_flops] flops in the enable cone"
    continue
  }
  set enable [[$inst findITerm GATE] getNet]
  set pair [enable_pair $enable $cone_flops $gated]
  if {$pair eq ""} {
    dict set refused $name "no enable-low and enable-high states one flop apart"
    continue
  }
  lassign $pair cone_low cone_high toggled
  set fill [gated_fill $gated $cone_low $cone_high]
  if {$fill eq ""} {
    dict set refused $name "no gated flop changes in both captures"
    continue
  }
  lassign $fill values changed_low changed_high
  lappend candidates [dict create inst $inst name $name clock $clock gated $gated \
      cone $cone_flops ports $cone_ports cells $cone_cells toggled $toggled \
      low $cone_low high $cone_high values $values \
      changed_low $changed_low changed_high $changed_high]
}

dict for {name reason} $refused {
  puts "capture: $name refused, $reason"
}
puts "capture: [llength $candidates] usable clock gates"
if {[llength $candidates] == 0} {
  error "capture: no usable clock gate in the netlist"
}

# D of every gated flop of the gates given, in the enable-low and the
# enable-high state, with the count of flops that change in each
proc gate_results {gates low high} {
  set d_nets {}
  foreach candidate $gates {
    foreach flop [dict get $candidate gated] {
      lappend d_nets [[$flop findITerm D] getNet]
    }
  }
  set all_low  [evaluate $d_nets $low]
  set all_high [evaluate $d_nets $high]
  set results {}
  set first 0
  foreach candidate $gates {
    set gated [dict get $candidate gated]
    set last [expr {$first + [llength $gated] - 1}]
    set d_low  [lrange $all_low $first $last]
    set d_high [lrange $all_high $first $last]
    set changed_low 0
    set changed_high 0
    foreach flop $gated value_low $d_low value_high $d_high {
      if {$value_low ne "x" && $value_low != [dict get $low $flop]} {
        incr changed_low
      }
      if {$value_high ne "x" && $value_high != [dict get $high $flop]} {
        incr changed_high
      }
    }
    lappend results [list $d_low $d_high $changed_low $changed_high]
    set first [expr {$last + 1}]
  }
  return $results
}

proc agrees {state extra} {
  dict for {flop value} $extra {
    if {[dict exists $state $flop] && [dict get $state $flop] != $value} {
      return 0
    }
  }
  return 1
}

# All chosen gates share one enable-low and one enable-high capture, so a
# gate is taken only if its states agree with those already taken and every
# gate taken still has a gated flop that changes in both. Gates with the
# most such flops come first, one per unit while there are enough.
proc candidate_order {a b} {
  set score_a [expr {min([dict get $a changed_low], [dict get $a changed_high])}]
  set score_b [expr {min([dict get $b changed_low], [dict get $b changed_high])}]
  if {$score_a != $score_b} {
    return [expr {$score_b - $score_a}]
  }
  return [expr {[llength [dict get $a cone]] - [llength [dict get $b cone]]}]
}
set ordered [lsort -command candidate_order $candidates]
set chosen {}
set capture_gates {}
set units {}
set state_low {}
set state_high {}
set results {}
foreach pass {spread fill} {
  foreach candidate $ordered {
    set inst [dict get $candidate inst]
    regsub {\d+$} [lindex [split [dict get $candidate name] .] 0] {} unit
    if {[llength $chosen] >= $capture_wanted || $inst in $capture_gates} {
      continue
    }
    if {$pass eq "spread" && $unit in $units} {
      continue
    }
    set low  [dict merge [dict get $candidate low] [dict get $candidate values]]
    set high [dict merge [dict get $candidate high] [dict get $candidate values]]
    if {![agrees $state_low $low] || ![agrees $state_high $high]} {
      continue
    }
    set trial_low  [dict merge $state_low $low]
    set trial_high [dict merge $state_high $high]
    set trial [concat $chosen [list $candidate]]
    set trial_results [gate_results $trial $trial_low $trial_high]
    set usable 1
    foreach result $trial_results {
      if {[lindex $result 2] == 0 || [lindex $result 3] == 0} {
        set usable 0
      }
    }
    if {!$usable} {
      continue
    }
    set chosen $trial
    set results $trial_results
    set state_low $trial_low
    set state_high $trial_high
    lappend capture_gates $inst
    lappend units $unit
  }
}
if {[llength $chosen] == 0} {
  error "capture: no clock gate left after the state check"
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# gate  index clock gated-count instance
# cone  index chain position value-low value-high instance
# flop  index chain position value d-low d-high instance
set table [open $out_dir/capture.txt w]
set index 0
foreach candidate $chosen result $results {
  lassign $result d_low d_high changed_low changed_high
  set name [dict get $candidate name]
  set clock [expr {[dict get $candidate clock] eq "cfg_clk"}]
  puts $table "gate $index $clock [llength [dict get $candidate gated]] $name"
  foreach flop [dict get $candidate cone] {
    lassign [dict get $positions $flop] chain position
    puts $table [format "cone %d %d %d %d %d %s" $index $chain $position \
        [dict get $state_low $flop] [dict get $state_high $flop] [$flop getName]]
  }
  foreach flop [dict get $candidate gated] low $d_low high $d_high {
    lassign [dict get $positions $flop] chain position
    puts $table [format "flop %d %d %d %d %s %s %s" $index $chain $position \
        [dict get $state_low $flop] $low $high [$flop getName]]
  }
  puts [format "capture: gate %d %s on %s, %d gated flops (%d and %d change), enable cone %d flops %d cells%s, toggled %s" \
      $index $name [dict get $candidate clock] [llength [dict get $candidate gated]] \
      $changed_low $changed_high [llength [dict get $candidate cone]] [dict get $candidate cells] \
      [expr {[llength [dict get $candidate ports]] ? " ports [join [dict get $candidate ports] ,]" : ""}] \
      [[dict get $candidate toggled] getName]]
  incr index
}
close $table

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

if {[info exists ::env(SCAN_CAPTURE_EDIT)]} {
  foreach edit $::env(SCAN_CAPTURE_EDIT) {
    source $edit
  }
}
