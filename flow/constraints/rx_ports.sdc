# ==============================================================================
# rx_ports.sdc
# Sample, byte and timestamp ports on rx_clk
# ==============================================================================

set rx_outside [at_mean_arrival rx_clk]

# Samples from the front end
set sample_inputs  [brx_ports input  smp*]
set sample_outputs [brx_ports output smp*]
set_input_delay  {*}$rx_outside -max $sample_delay $sample_inputs
set_input_delay  {*}$rx_outside -min 0.0           $sample_inputs
set_output_delay {*}$rx_outside -max $sample_delay $sample_outputs
set_output_delay {*}$rx_outside -min 0.0           $sample_outputs

# Bytes to the decoder
set byte_inputs  [brx_ports input  byte*]
set byte_outputs [brx_ports output byte*]
set_input_delay  {*}$rx_outside -max $byte_delay $byte_inputs
set_input_delay  {*}$rx_outside -min 0.0         $byte_inputs
set_output_delay {*}$rx_outside -max $byte_delay $byte_outputs
set_output_delay {*}$rx_outside -min 0.0         $byte_outputs

# Timestamp chain
set timestamp_inputs  [brx_ports input  w_ts*]
set timestamp_outputs [brx_ports output e_ts*]
set_input_delay  {*}$rx_outside -max $timestamp_delay $timestamp_inputs
set_input_delay  {*}$rx_outside -min 0.0              $timestamp_inputs
set_output_delay {*}$rx_outside -max $timestamp_delay $timestamp_outputs
set_output_delay {*}$rx_outside -min 0.0              $timestamp_outputs
