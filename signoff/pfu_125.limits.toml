# Profile fusion unit limits, 125 MHz speed grade

kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the cell estimate, because synthesis settings alone move the count by half
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Crossings between clk and reg_clk, and the asynchronous resets
max_delay_ns = 8.0

# Core clock, 125 MHz speed grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.26]

# Register port clock, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# Scan shift, both clocks from the tester
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Camera streams, peak detectors adjacent; the same absolute budget as at 117.5 MHz
[[timing.port]]
name = ["cam_a_*", "cam_b_*"]
modes = ["func"]
input_ns = [0.2, 3.4]
output_ns = [0.0, 3.4]

# Fused output stream, formatter across the die; the same absolute budget as at 117.5 MHz
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.2, 4.25]
output_ns = [0.0, 4.25]
load_ff = 20.0

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.2, 22.5]
output_ns = [0.0, 22.5]

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.2, 10.0]
output_ns = [0.0, 10.0]

# Any other port, and drivers and loads everywhere
[[timing.port]]
name = ["*"]
input_ns = [0.2, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Sustained throughput in cycles, as at 117.5 MHz: one 1,024-point profile every 1,100 cycles at most
[[goal]]
figure = "bench_profile_cycles"
max = 1100

# Four 512x64 and eight 512x32 single-port SRAMs
[[goal]]
figure = "macro_area_um2"
min = 1238000
max = 1238400

# The outline of the 117.5 MHz grade, fixed at RTL freeze: die 2,373.60 x 1,595.16 um
[[goal]]
figure = "die_area_um2"
min = 3786000
max = 3786600
