# VENC channel, four-SRAM window derivative (release 2.1): limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling (twice the 31,000-cell estimate)
cells = 62000

[limits]
# 2% per rail at 1.2 times the power-virus power, held at the power-virus power
ir_drop_pct = 1.66

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Power-virus power: the steady coding of noise-only frames, between two figures that the run prints
[power]
workload = "test=virus"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.30]

# Fabric clock
[[timing.clock]]
name = ["hclk"]
modes = ["func", "bist"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

# Scan shift, core domain
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# Scan shift, fabric domain
[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.40]

# Pixel input, west edge
[[timing.port]]
name = ["pix_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Bitstream output, east edge
[[timing.port]]
name = ["bs_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# AHB-Lite, north edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Every port in scan shift, driven and strobed by the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Sustained throughput of the sustained-workload run
[[goal]]
figure = "bench_cycles_per_mb"
max = 256.0

# Rectangular outline at 56% utilization, four-SRAM window derivative
[[goal]]
figure = "die_area_um2"
max = 3460000.0
