# ==============================================================================
# test_ports.sdc
# Reset, scan and test pins
# ==============================================================================

set rx_outside  [at_mean_arrival rx_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Resets
set_input_delay {*}$rx_outside  -max $rx_pin_delay  [brx_ports input rx_rst_n]
set_input_delay {*}$rx_outside  -min 0.0            [brx_ports input rx_rst_n]
set_input_delay {*}$cfg_outside -max $cfg_pin_delay [brx_ports input cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0.0            [brx_ports input cfg_rst_n]

# Scan chains
# Chains 0 to 6 hold rx_clk flops and chain 7 holds cfg_clk flops.
set rx_scan_inputs   [brx_ports input  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set rx_scan_outputs  [brx_ports output {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set cfg_scan_inputs  [brx_ports input  {scan_in[7]}]
set cfg_scan_outputs [brx_ports output {scan_out[7]}]
set_input_delay  {*}$rx_outside  -max $rx_pin_delay  $rx_scan_inputs
set_input_delay  {*}$rx_outside  -min 0.0            $rx_scan_inputs
set_output_delay {*}$rx_outside  -max $rx_pin_delay  $rx_scan_outputs
set_output_delay {*}$rx_outside  -min 0.0            $rx_scan_outputs
set_input_delay  {*}$cfg_outside -max $cfg_pin_delay $cfg_scan_inputs
set_input_delay  {*}$cfg_outside -min 0.0            $cfg_scan_inputs
set_output_delay {*}$cfg_outside -max $cfg_pin_delay $cfg_scan_outputs
set_output_delay {*}$cfg_outside -min 0.0            $cfg_scan_outputs

# Scan enable and test mode
# Both reach flops of either clock but are static in every mode, so they
# take the budget of rx_clk, which clocks most of their loads.
set test_inputs [brx_ports input {scan_en test_mode}]
set_input_delay {*}$rx_outside -max $rx_pin_delay $test_inputs
set_input_delay {*}$rx_outside -min 0.0           $test_inputs
