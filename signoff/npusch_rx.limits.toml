# NB-IoT NPUSCH receiver, specification limits
kind = "block"
kit = "ihp-sg13g2"
cells = 206000                     # ceiling: twice the planned 103,000 standard cells

[limits]
ir_drop_pct = 2.5                  # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# Clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

# Clocks, scan shift at 25 MHz
[[timing.clock]]
name = ["clk", "axil_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Resource-element input from the adjacent front end
[[timing.port]]
name = ["re_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Decoded-block stream to the MAC buffer across the die
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Register interface from the distant bus bridge
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 8.8]
output_ns = [0.0, 8.8]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Every port in scan shift, driven and strobed by the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Delivery of the 24 blocks that end in one subframe within 2 ms
[[goal]]
figure = "bench_drain_cycles"
max = 250000

# Area-recovery revision: the outline is derived again at its RTL freeze
# (1.3:1, 56% starting utilization with scan flops counted) and the die is
# at most 7.05 mm2, 4.4% below the 7.3708 mm2 of the first two releases
[[goal]]
figure = "die_area_um2"
max = 7050000

# Workload power at the typical corner. The low-power revision set 55.0 mW,
# 20% below the 68.84 mW of the first release, and reached 26.60 mW; the
# power-recovery revision takes back the rise of the area revision
# (31.62 mW) to at most 27.0 mW
[[goal]]
figure = "power_mw"
max = 27.0
