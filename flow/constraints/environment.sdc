# ==============================================================================
# environment.sdc
# Derates, port drivers, loads and fanout
# ==============================================================================

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Drivers
set clock_ports [get_ports {rx_clk cfg_clk}]
set data_inputs {}
foreach port [brx_ports input *] {
  if {[get_full_name $port] ni {rx_clk cfg_clk}} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs

# Loads in pF
set_load 0.010 [brx_ports output *]
set_load 0.020 [brx_ports output byte*]

set_max_fanout 8 [current_design]
