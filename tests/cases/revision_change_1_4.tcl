# ==============================================================================
# revision_change_1_4.tcl
# Release 1.4's change list, as a case for the metal-revision scripts
# ==============================================================================

# Release 1.4 set the ID register's revision field from 0x01 to 0x02 on
# release 1.3's final database: bits 8 and 9 of the response data are
# exchanged while the access address is 0x00 and no coefficient read is
# pending. Head's RTL reads 0x03, so this list no longer describes a change
# of head. It is kept as the input that shows the metal-revision scripts at
# work: make revision REVISION_CHANGE=tests/cases/revision_change_1_4.tcl
# with REVISION_ODB on release 1.3's final database (make signoff of
# fab3d6d or 48577dc) must give release 1.4's change, spares and routed
# nets. flow/scripts/revision.tcl sources it in its connect step, with
# $block set and the incremental global route started.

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
set decode_high [[[$block findInst ${decode}_tiehi] findITerm L_HI] getNet]

# Address zero, in the decode cluster
# Each pair of address bits is NORed, by the two NOR gates, the AOI with
# one AND input tied high, and the multiplexer selecting a tied low when
# its select is high (with the inverted bit 7 otherwise). The two NAND
# gates then give the low-active halves, y0 and y1.
lassign $address a0 a1 a2 a3 a4 a5 a6 a7
set gate [revision_cluster_cell $decode nor0]
revision_connect $gate A $a0
revision_connect $gate B $a1
set zero01 [revision_output $gate Y revision_addr_zero01]
set gate [revision_cluster_cell $decode nor1]
revision_connect $gate A $a2
revision_connect $gate B $a3
set zero23 [revision_output $gate Y revision_addr_zero23]
set gate [revision_cluster_cell $decode aoi]
revision_connect $gate A1 $a4
revision_connect $gate A2 $decode_high
revision_connect $gate B1 $a5
set zero45 [revision_output $gate Y revision_addr_zero45]
set gate [revision_cluster_cell $decode inv0]
revision_connect $gate A $a7
set high7 [revision_output $gate Y revision_addr7_n]
set gate [revision_cluster_cell $decode mux]
revision_connect $gate S $a6
revision_connect $gate A0 $high7
set zero67 [revision_output $gate X revision_addr_zero67]
set gate [revision_cluster_cell $decode nand0]
revision_connect $gate A $zero01
revision_connect $gate B $zero23
set low0 [revision_output $gate Y revision_addr_low_n]
set gate [revision_cluster_cell $decode nand1]
revision_connect $gate A $zero45
revision_connect $gate B $zero67
set low1 [revision_output $gate Y revision_addr_high_n]

# Exchange select, in the exchange cluster
# swap = (access_addr == 0) and not coef_pending. A coefficient read
# returns its data while the address register still holds its own
# address, so the select must not depend on the address alone.
set gate [revision_cluster_cell $exchange nor0]
revision_connect $gate A $low0
revision_connect $gate B $low1
set zero [revision_output $gate Y revision_addr_zero]
set gate [revision_cluster_cell $exchange nand0]
revision_connect $gate A $zero
revision_connect $gate B $pending_n
set swap_n [revision_output $gate Y revision_id_swap_n]
set gate [revision_cluster_cell $exchange inv0]
revision_connect $gate A $swap_n
set swap [revision_output $gate Y revision_id_swap]

# Response bits 8 and 9
# Bit 9 takes bit 8's read data through the multiplexer while swap is
# high. Bit 8 is forced low then: the old ID read drives bit 9 low, so the
# exchange gives bit 8 a 0, and a NOR of the inverted data with swap needs
# no second multiplexer, which only lies in the next cluster 200 um away.
set gate [revision_cluster_cell $exchange inv1]
revision_connect $gate A $data8
set data8_n [revision_output $gate Y revision_rdata8_n]
set gate [revision_cluster_cell $exchange nor1]
revision_connect $gate A $data8_n
revision_connect $gate B $swap
[$rdata8 findITerm D] disconnect
[$gate findITerm Y] connect [odb::dbNet_create $block revision_rdata8]
[$rdata8 findITerm D] connect [$block findNet revision_rdata8]
revision_touch [$block findNet revision_rdata8]
set gate [revision_cluster_cell $exchange mux]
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

