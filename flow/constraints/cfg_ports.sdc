# ==============================================================================
# cfg_ports.sdc
# Register chain ports on cfg_clk
# ==============================================================================

set cfg_outside [at_mean_arrival cfg_clk]

set chain_inputs  [concat [brx_ports input w_req*] [brx_ports input w_rsp*]]
set chain_outputs [concat [brx_ports output e_req*] [brx_ports output e_rsp*]]
set_input_delay  {*}$cfg_outside -max $chain_delay $chain_inputs
set_input_delay  {*}$cfg_outside -min 0.0          $chain_inputs
set_output_delay {*}$cfg_outside -max $chain_delay $chain_outputs
set_output_delay {*}$cfg_outside -min 0.0          $chain_outputs
