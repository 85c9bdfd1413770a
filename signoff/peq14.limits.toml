# Hanoi-PEQ-14, the derivative with a 14-bit feedback ADC: limits from its specification.
# The same function and targets as the 614.4 MS/s grade of peq, with four 14-bit feedback
# samples a clock (fb_in_data[55:0]) held in two 256x64 SRAMs in place of the 256x48 ones.
kind = "block"
kit = "ihp-sg13g2"

# planned size about 33,500 placed cells (release 5.0 placed 32,204 with 12-bit feedback;
# two more bits through capture, the estimator's 8 accumulators and the four LMS
# multiply-accumulates); ceiling at twice the estimate
cells = 67000

# corners: the kit's slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, functional mode
# clk: the 614.4 MS/s grade, 614.4 / 4 = 153.6 MHz (6.5104 ns), held to 6.51 ns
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

# outline: 3:2 rectangle at 53% utilization, fixed at this derivative's RTL freeze from its
# own trial synthesis: 272 rows of 3.78 um and 3,242 sites of 0.48 um, a core of
# 1556.16 x 1028.16 um (1,599,981 um2), with margins of 11.34 um (3 rows) and 10.08 um
# (21 sites) between core and die, a die of 1576.32 x 1050.84 um = 1,656,460 um2, rounded
# up. The plan's ceiling before the freeze was 1,693,000 um2 (275 rows of 3,277 sites).
[[goal]]
figure = "die_area_um2"
max = 1656500

# cell area: what that core holds at 53.5% utilization, 855,990 um2, less the SRAMs'
# 2 x 596.48 x 118.78 + 2 x 784.48 x 118.78 um = 328,061 um2, rounded down
[[goal]]
figure = "cell_area_um2"
max = 527900

# power on the workload at the typical corner at 6.51 ns: release 5.0's 46.9 mW goal,
# plus 1.8 mW for the two 256x64 feedback SRAMs, whose read and write energy is 31%
# above the 256x48's (49.6 and 63.4 pJ against 37.8 and 48.4 pJ at typical) on about
# half of 5.0's 11.2 mW of SRAM power, plus 1.3 mW for about 4% more logic, register
# and clock power on 5.0's 34.6 mW of it
[[goal]]
figure = "power_mw"
max = 50.0
