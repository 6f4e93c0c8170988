// ============================================================================
// reset_nets.sv
// Drives the kit models' delayed reset nets in Verilator
// ============================================================================

// The kit's flop and latch models take their resets through the delayed
// nets of $recrem, which Verilator ignores, so those nets float low and hold
// every flop in reset. A pass-through bound into each model drives them.

module reset_net_pass (
  input  wire pin,
  output wire delayed
);

  assign delayed = pin;

endmodule

bind sg13g2_dfrbp_1   reset_net_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_dfrbp_2   reset_net_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_dfrbpq_1  reset_net_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_dfrbpq_2  reset_net_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_sdfrbp_1  reset_net_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_sdfrbp_2  reset_net_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_sdfrbpq_1 reset_net_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_sdfrbpq_2 reset_net_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_sdfbbp_1  reset_net_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_sdfbbp_1  reset_net_pass u_set_pass   (.pin(SET_B),   .delayed(delayed_SET_B));
bind sg13g2_dlhr_1    reset_net_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_dlhrq_1   reset_net_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_dllr_1    reset_net_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_dllrq_1   reset_net_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
