# Hanoi-PEQ pre-equalizer block, metal-only change of peq 7.0: the limits of peq, unchanged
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
# clk: 576 MS/s / 4 = 144 MHz (6.94 ns) up to release 4.0; from release 5.0 the
# 614.4 MS/s grade, 614.4 / 4 = 153.6 MHz (6.5104 ns), held to 6.51 ns
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.51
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
# 496,561 um2 with spares and SRAMs 4 x 596.48 x 118.78 um = 283,400 um2, together
# 779,961 um2, at 53% give a core of 1,471,625 um2, which in whole rows and sites at 3:2
# is a die of about 1514 x 1009 um (1,527,939 um2 at 261 rows of 3,112 sites); the bar
# leaves about 2,000 um2 for the rounding to sites.
[[goal]]
figure = "die_area_um2"
max = 1530000

# release 2.0, the planned 8-tap filter at the fixed outline: no more cell area and power than
# release 1.0 held at 7 taps (510,073 um2, 44.05 mW on the workload at the typical corner);
# release 1.1 held 459,446 um2 and 41.68 mW at 7 taps. Releases 2.0 to 4.0: 500,000 um2, 44.0 mW.
# From release 5.0, the 6.51 ns grade on the 4.0 outline: cell area up to what that outline
# holds at 53.5% utilization (core 1493.76 x 986.58 um = 1,473,714 um2, x 0.535 = 788,437 um2,
# less the SRAMs' 283,400 um2 = 505,037 um2), and power at the energy a clock of the 44.0 mW
# goal at 6.94 ns (44.0 x 6.94 / 6.51 = 46.9 mW), on the workload at the typical corner.
[[goal]]
figure = "cell_area_um2"
max = 505000

[[goal]]
figure = "power_mw"
max = 46.9
