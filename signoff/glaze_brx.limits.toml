# Glaze-BRX sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # ceiling: twice the planned 30,000 cells

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 6.975                  # 143.36 MHz, 28 cycles a symbol at 5.12 Msym/s
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz, asynchronous to rx_clk
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["rx_clk"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.6]

# Clock pins, driven by the chip's clock tree
[[timing.port]]
name = ["rx_clk", "cfg_clk"]
driver = "sg13g2_buf_8"

# Sample streams from the adjacent front end
[[timing.port]]
name = ["smp*"]
modes = ["func"]
input_ns = [0.0, 2.45]
output_ns = [0.0, 2.45]
driver = "sg13g2_buf_4"
load_ff = 10

# Byte streams to the Reed-Solomon decoder
[[timing.port]]
name = ["byte*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Chained timestamp
[[timing.port]]
name = ["w_ts*", "e_ts*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

# Chained register port
[[timing.port]]
name = ["w_req*", "w_rsp*", "e_req*", "e_rsp*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Resets and test pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Every pin in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput of the sustained workload, worse channel
[[goal]]
figure = "bench_symbol_cycles"
max = 28.0

# Outline at 53% starting utilization for netlist 8293c03, whose floorplan
# stage holds about 757,000 um2 of standard cells, with at most 2.5% of that
# added as spare cells: up to 1746.24 x 1164.24 um around the L-shaped die.
# The figure is the bounding box, notch included.
[[goal]]
figure = "die_area_um2"
max = 2034000.0

# Supply grid planned for 50 mW at the typical corner on the workload
[[goal]]
figure = "power_mw"
max = 50.0
