# Hanoi-PEQ core clock period, read by the constraints of both modes
# The 614.4 MS/s grade clocks the core at 614.4 / 4 = 153.6 MHz, 6.5104 ns, held to 6.51 ns.
# Every bound derived from the core period in either mode follows this one figure.
set clk_period 6.51
