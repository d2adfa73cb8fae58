# Zastrugi-XHC engine: the specification's sign-off limits
kind = "block"
kit = "ihp-sg13g2"

# planned 32,000 cells as placed; ceiling at twice that
cells = 64000

[limits]
ir_drop_pct = 3

# signals on Metal1 to Metal5; the grid ends on TopMetal1, and TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# longest bound on a crossing between core_clk and link_clk, or on an asynchronous input
[timing]
max_delay_ns = 8.0

# functional clocks, setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets in functional mode
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "irq*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "usb*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "bridge_w_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "bridge_e_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# all four link streams together, bulk IN and OUT on both ports
[[goal]]
figure = "bench_min_stream_mbps"
min = 400

# outline fixed at RTL freeze: die 2468.16 x 1772.82 um (core 2448.00 x 1750.14 um, 52% starting utilization, 1.4:1)
[[goal]]
figure = "die_area_um2"
max = 4375700
