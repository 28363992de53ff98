# Sealskin-OFE speed grade 1280: the specification's targets with clk at 1.28 GHz.
# Everything but the clk period is release 1.0's: outline, pins, budgets, grid, power and goals.
kind = "block"
kit = "asap7"
cells = 104000          # ceiling: twice the 52,000-cell estimate

[limits]
ir_drop_pct = 3.0       # static drop per rail; the block is the only level

[routing]
top_layer = "M7"        # M8 and M9 belong to the SoC grid
top_supply_layer = "M7"

# the specification's macro figures, scaled by access rate from 889 to 781 ps
[power]
macro_mw.fakeregfile_128x64 = 2.28
macro_mw.fakeram7_64x256 = 4.56

# clocks, by mode: clk 1.28 GHz at SS 0.63 V 100 C; hclk 400 MHz, asynchronous; scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.781
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# stream ports on the south edge, timed against clk; the DMA's own delays do not scale with the period
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

# AHB-Lite slave on the west edge, timed against hclk; the bridge sits across the subsystem
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# throughput: one pixel per cycle in every pass
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

# a full-resolution 1080p flow pass: 40 stripes of 52 input columns by 1080 rows, plus each stripe's fill and drain
[[goal]]
figure = "hd_flow_pass_cycles"
value = "40 * (52 * 1080 + bench_stripe_overhead_cycles)"
max = 2300000

# a 1080p60 frame at 1.28 GHz holds the expansion passes and six iterations at every level:
# seven three-level passes of 70 stripes, 2,948,400 input beats each, within 1.28e9 / 60 cycles
[[goal]]
figure = "hd_frame_cycles_six_iterations"
value = "7 * (2948400 + 70 * bench_stripe_overhead_cycles)"
max = 21333333

# outline of release 1.0: 254.88 x 127.44 um, the 2:1 die that 47% utilization gave at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 32481.0
max = 32483.0
