# Hanoi-PEQ pre-equalizer block: limits from its specification
kind = "block"
kit = "ihp-sg13g2"

# planned size 32,000 placed cells; ceiling at twice the estimate
cells = 64000

# corners: the kit's slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.94
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.6]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# port budgets, functional mode
[[timing.port]]
name = ["tx_in_*"]
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = ["fb_in_*"]
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["tx_out_*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["rp_in_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["rp_out_*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads in every mode
[[timing.port]]
name = ["clk", "pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_fir_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_fir_latency_cycles"
max = 8

[[goal]]
figure = "bench_passthrough_latency_cycles"
min = 2
max = 2

[[goal]]
figure = "bench_lms_cycles_per_tap"
max = 256

# outline: 3:2 rectangle at 53% utilization, fixed at RTL freeze (releases 1.0 to 3.0:
# 1542.24 x 1028.16 um, 1,585,669 um2, sized for seven taps and filled to 51.0% at eight).
# From release 4.0 the outline is sized from the release 3.0 layout: standard cells
# 496,561 um2 with spares and SRAMs 4 x 596.48 x 118.78 um = 283,404 um2, together
# 779,965 um2, at 53% give a core of 1,471,632 um2, which in whole rows and sites at 3:2
# is a die of about 1514 x 1009 um (1,527,939 um2 at 261 rows of 3,112 sites); the bar
# leaves about 2,000 um2 for the rounding to sites.
[[goal]]
figure = "die_area_um2"
max = 1530000

# release 2.0, the planned 8-tap filter at the fixed outline: no more cell area and power than
# release 1.0 held at 7 taps (510,073 um2, 44.05 mW on the workload at the typical corner);
# release 1.1 held 459,446 um2 and 41.68 mW at 7 taps
[[goal]]
figure = "cell_area_um2"
max = 500000

[[goal]]
figure = "power_mw"
max = 44.0
