# Stonefish-COADD sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 115,000 cells; this is the ceiling at twice that
cells = 230000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]

# functional clocks: the 150 MHz speed grade of release 4.0; the
# specification's 130 MHz (7.692 ns) is met with the same layout
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.23]

# scan shift, both clock pins at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# front-end decimator, adjacent
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

# downlink formatter, farther; out_ready comes back over the same distance
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# AXI4-Lite register port
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]
driver = "sg13g2_buf_4"
load_ff = 10

# scan chains in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput with three lanes: one interferogram every 427 cycles
[[goal]]
figure = "bench_interferogram_cycles"
max = 427

# registration ends within 900 cycles of the window's last sample
[[goal]]
figure = "bench_registration_cycles"
max = 900

# outline fixed at RTL freeze: 2:1 die, long side south, 62% utilization
# (die 2940.84 x 1470.42 um)
[[goal]]
figure = "die_area_um2"
min = 4320000
max = 4328600

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.999
max = 2.001
