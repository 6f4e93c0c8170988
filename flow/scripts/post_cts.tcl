# ==============================================================================
# post_cts.tcl
# Tree edits, constraints on the built tree, then timing repair
# ==============================================================================

source [file join [file dirname [info script]] memory_clock.tcl]
source [file join [file dirname [info script]] clock_edits.tcl]
source [file join [file dirname [info script]] spares.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay buffers that the builder added beyond the latest unpadded branch
# come out first (reason in clock_edits.tcl).
puts "Clock delay buffers removed: [llength [clock_delay_trim rx_clk 0.05]]"

# Registers hung on a branch buffer get a leaf buffer like the rest
# (reason in clock_edits.tcl).
puts "Clock leaf buffers added: [clock_leaf_fill rx_clk sg13g2_buf_2]"
estimate_parasitics -placement

# Memories 0.6 ns ahead of the flops, from within 500 um of their pins
foreach tap [memory_clock_attach rx_clk 0.6 500.0] {
  puts "Memory clock tap: $tap"
}

# Register clock pins more than 300 um from their tree driver get a buffer
# of their own at the centre of the far pins within 100 um of each other
# (reason in clock_edits.tcl). The taps changed nets outside the timer's
# view, so the wires are estimated again first (else EST-0104).
estimate_parasitics -placement
puts "Far clock sink buffers: [clock_far_sinks 300.0 100.0 sg13g2_buf_8]"
estimate_parasitics -placement

# Clock nets within the fanout limit of 8 (reason in clock_edits.tcl)
puts "Clock fanout buffers: [clock_fanout_fill 8 sg13g2_buf_8]"
estimate_parasitics -placement

# Spare flops are clocked by now and stay as they are through every repair.
set spare_flops [spare_flops]
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
puts "Spare flops marked don't-touch: [llength $spare_flops]"

# Clock pins within 150 ps of slew at the slow corner, which is about 100 ps
# at the typical corner where sign-off allows 150 (reason in
# clock_edits.tcl).
puts "Clock slew resized: [clock_slew_repair 0.150]"
estimate_parasitics -placement
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again once the tree exists. ORFS has dropped SDC_FILE by now, hence
# the flow's own variable.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# Memory inputs
# Repair holds each memory input to its 0.5952 ns Liberty limit less the
# slew margin on estimated wires, and routing and extraction then add up to
# about 40%. The ECO of release 1.3 buffered nine A_DIN pins that its final
# database put over 0.476 ns, and the placement estimate of its global-route
# database had read 0.348 to 0.464 ns on them. Every memory input over
# 0.30 ns here gets a buffer at its pin, so the routed wire to the pin is a
# few micrometres. The SDC cannot carry this limit, since OpenSTA takes
# set_max_transition only on clocks, the design and ports.
#
# Every address input gets its buffer as well. The kit's strict antenna
# deck put gates of u_sym0's address decoder at a cumulative ratio of 235
# (limit 200) on the first release 1.5 run and 246 on release 1.3, where
# the routed address wire runs up to the pin. With a buffer at the pin, the
# net that the memory's gates see is a few micrometres long.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memory_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > 0.30 || [string match A_ADDR* [[$iterm getMTerm] getName]]} {
      lappend memory_inputs $iterm
    }
  }
}
set index 0
foreach iterm $memory_inputs {
  set name_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name memory_input_$index \
    -net_name memory_input_net_$index -load_pins [sta::find_pin $name_pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "Memory input buffered: $name_pin"
  incr index
}
puts "Memory inputs buffered: $index"
estimate_parasitics -placement

# Memory outputs
# repair_design leaves the nets that a memory drives as they are, so the
# SDC's 51.2 fF on each A_DOUT pin is met here. The first release 1.5 run
# left eleven A_DOUT nets over it once routed and extracted, each of them
# at 41.8 to 49.4 fF in this estimate, and the ECO buffered them. Every
# memory output whose net is over 35 fF here gets a buffer at its pin.
set memory_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    sta::redirect_string_begin
    report_net -corner slow -digits 5 [$net getName]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.eE+-]+)(?:-([0-9.eE+-]+))?} $text -> low high]} {
      error "post_cts: no total capacitance for net [$net getName]"
    }
    if {($high eq "" ? $low : max($low, $high)) > 0.035} {
      lappend memory_outputs $iterm
    }
  }
}
set index 0
foreach iterm $memory_outputs {
  set name_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name memory_output_$index \
    -net_name memory_output_net_$index -net [sta::find_net [[$iterm getNet] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "Memory output buffered: $name_pin"
  incr index
}
puts "Memory outputs buffered: $index"
estimate_parasitics -placement

repair_timing_helper

# Rebuffer chains
# repair_timing can string dozens of rebuffer cells along one side path and
# then fail on it. Every rebuffer driven by another rebuffer is removed, and
# setup is repaired again without buffering, then hold.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver != "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
}
puts "Rebuffer chain cells removed: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

detailed_placement
global_connect
