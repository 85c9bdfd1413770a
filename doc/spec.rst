Hanoi-PEQ specification
=======================

Hanoi-PEQ is the downstream pre-equalizer and tilt compensator of the node
amplifier chip, built as one hard macro on IHP SG13G2. It filters the transmit
stream for the DAC with a polyphase FIR, captures transmit and feedback samples
into SRAM, estimates the loop delay, adapts the filter coefficients by block
LMS, and carries the return-path bus across the die. The chip places four
copies, one for each sub-band path, each with its own DAC and feedback ADC.
The core clock ``clk`` is the sample rate divided by four, so every sample
stream moves four samples a clock. Release 5.0 is the 614.4 MS/s grade, three
times the 204.8 MHz cable reference, with ``clk`` at 153.6 MHz, signed off at
6.51 ns. Releases 1.0 to 4.0 ran 576 MS/s, 144 MHz (6.94 ns). See Speed grade.

The top module is ``peq_top``, and the block is implemented flat as the
sign-off level ``peq``. Release 6.0 adds the derivative ``peq14`` with 14-bit
feedback, whose top ``peq14_top`` shares the RTL (see Derivative peq14). At about 32,000 cells and four macros a flat layout
takes minutes, and a partition would only add boundary budgets and views. The
ports, the registers and the outcome wherever requests meet are given in the
Hanoi-PEQ interface, and this page does not repeat them.

Size parameter
--------------

The tap count TAPS sizes the design. It was planned at 8, and any value from
6 to 10 is accepted once a trial has shown the area. The design uses TAPS = 8,
because it lies nearest the planned 32,000 placed cells in the final layout.
You set it as the parameter of ``peq_top``, which passes it to ``peq_fir`` and
``peq_lms``, and the ``ID`` register reports it. Derivations on this page work
an example at TAPS = 8 unless they name another TAPS.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Placed cells, final layout
     - Difference from 32,000
   * - 7
     - 29,330
     - -2,670
   * - 8
     - 31,182
     - -818

Both layouts were built by the same flow, and the runs record "Trial size"
gives their area, power and slack. TAPS 9 could only lie nearer if TAPS 8
fell more than half a tap's cells (about 1,100) short of the plan, so it was
not built. Releases 1.0 (commit 9b574a4) and 1.1 (commit 5a6b8cd) used
TAPS = 7, which the first trial chose from counts at placement, when the flow
still added about 4,700 repair buffers. The layout of release 2.0 (design
commit 82cc6c5) holds 31,061 placed cells, because its floorplan keeps the
memory channel of release 1.0 (see Outline) and its clock tree is rooted
differently. Release 2.1 (design commit 3aefab8) adds 577 spare cells (see
Spare cells) and holds 31,837. Release 2.2 adds the clip flag in metal on the
2.1 layout with 24 of those spares (see Metal-only changes), so its cell count
is that of 2.1. Release 3.0 lays the 2.2 RTL out anew, with the read-register
clock gates, and holds 31,797 placed cells, 616 of them spares. Release 4.0
lays the same RTL out on a smaller outline and holds 31,960, 616 of them
spares. Release 5.0 synthesizes it for 6.51 ns on the 4.0 floorplan and holds
32,204, 618 of them spares.

Data flow
---------

Transmit words enter on the west edge and pass through the filter to the DAC
on the east edge. The capture unit writes 256 clock words of transmit and
feedback input into one SRAM pair while the delay estimator or the LMS reads
the other pair. The register file starts captures, searches and updates on
command from APB, and holds their results. The return-path bus crosses the
die from south to north through two register stages and meets nothing else.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Clock
   * - ``peq_fir``
     - polyphase FIR, four samples a clock, TAPS taps
     - ``clk``
   * - ``peq_capture``
     - trigger, 256-word writes, ping-pong pair state
     - ``clk``
   * - ``peq_delay_est``
     - sign-data correlator, lags 0 to 63, 8 lags a pass
     - ``clk``
   * - ``peq_lms``
     - error, four 13 x 10 multiply-accumulates, 16-bit coefficient update,
       shadow bank
     - ``clk``
   * - ``peq_regs``
     - register file and command decoder
     - ``clk``
   * - ``peq_apb_bridge``
     - APB slave and the request and acknowledge crossing
     - ``pclk`` and ``clk``
   * - ``peq_passthrough``
     - 97 bits through two register stages
     - ``clk``
   * - ``peq_sram_256x48``, ``peq_sram_fb``, ``peq_clock_gate``, ``peq_sync``,
       ``peq_reset_sync``
     - wrappers of the SRAM macro, the clock gate and the synchronizers
     -

Every register of the core is in the ``clk`` domain. The ``pclk`` domain holds
only the APB half of the bridge.

Filter
------

Output sample y[4m+p] is the sum over k of c[k] x[4m+p-k], for phase p of word
m. Each phase has its own TAPS multipliers and its own adder tree, so the
filter forms 4 x TAPS products a clock and takes one word in every cycle.

Widths
~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Bits
   * - Sample x
     - -512 to 511
     - 10
   * - Coefficient c, 6 fraction bits
     - -128 to 127 (-2.0 to 1.98)
     - 8
   * - Product c x
     - -65,408 to 65,536
     - 18
   * - Sum of TAPS products
     - within 65,536 x TAPS of zero
     - 21
   * - Output sample
     - -512 to 511
     - 10

The largest product is (-512) x (-128) = 65,536, one more than 17 bits hold,
so products are 18 bits. A sum of TAPS products stays within 65,536 x TAPS of
zero. A 21-bit sum holds 1,048,575, which is 15 products at their extreme, so
21 bits suffice for every TAPS from 6 to 10. Twenty bits would hold 7 taps but
not 8, since 8 x 65,536 = 524,288 is one more than 524,287.

The output is ``(sum + 32) >>> 6`` saturated to [-512, 511]. The shift removes
the 6 fraction bits of the coefficients and the added 32 rounds half up, so a
sum of 96 (1.5 output steps) gives 2 and a sum of -96 gives -1. The rounding
add cannot overflow, because 655,360 + 32 at TAPS = 10 is still far inside 21
bits. The reset set, c[0] = 64 with the other coefficients at 0, passes the
input unchanged.

Pipeline
~~~~~~~~

The coefficient is the Booth radix-4 multiplier operand, so each product has
four partial-product rows and each phase sums 4 x TAPS rows (32 at TAPS = 8).

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F0
     - port register, data zeroed when ``tx_in_valid`` is low
   * - F1
     - operand registers x(p,k), which form the delay line
   * - F2
     - partial products from digits that the active bank holds pre-encoded,
       first carry-save levels
   * - F3
     - carry-save tree down to two rows, one tree for each phase
   * - F4
     - 21-bit carry-propagate add, rounding and saturation
   * - F5
     - output port register

A word registered at F0 on edge e leaves F5 on edge e+5. The latency is
therefore 5 cycles, 3 fewer than the specification's limit of 8, and it is
the same for all four phases because every phase passes the same six
registers. Five is the shortest pipeline in which each stage fits the period
at the slow corner with margin. At TAPS = 8 a phase sums 33 rows (the 32
partial-product rows and the offset row), which take six carry-save levels
down to four rows in F2 and two more in F3, and the 21-bit add with rounding
and saturation fills F4. At placement of the released layout the worst path
into F2 has 1.60 ns to spare and the worst into F4 1.08 ns (``make timing``,
report ``3_3_detail_func.filter.rpt``), so no stage needs splitting. The
testbench measures 5 cycles on each phase at TAPS = 8. The node's group-delay budget and the lag window of the delay
search both rely on that. The valid bit travels beside the data, and all four
phases of a word are multiplied in one cycle, so one coefficient set serves a
whole word.

Fanout
~~~~~~

No flop in the filter may drive more than 20 loads, counted through buffers
and inverters. Every sample bit feeds eight taps and every coefficient bit
feeds four phases, so the loads are spread over register copies.

Operand register x(p,k) holds sample 4m+p-k for phase p and tap k. It loads
from F0 when p is at least k, and otherwise from a copy that held the same
sample one word earlier. For example x(3,0), the newest sample of a word, is
taken a word later by x(0,1), x(1,2), x(2,3) and x(3,4).

.. list-table::
   :header-rows: 1

   * - Driver
     - Loads
     - Count
   * - F0 bit of sample q
     - copies x(p,k) with p - k = q
     - 4 - q, at most 4
   * - Operand bit x(p,k)
     - two partial-product bits in each of the four rows of its multiplier,
       and the copies that take its sample a word later
     - 8 plus at most 4
   * - Active bank digit
     - one partial-product row of one multiplier, and for phase 0 the
       ``ACTIVE`` read-back
     - about 15, 19 for phase 0
   * - Load strobe
     - enable pins of the bank's clock gates
     - at most 20

The active bank is replicated for each phase, 4 x TAPS x 8 = 256 flops at
TAPS = 8, or 384 when it holds the Booth digits (four digits of 3 bits). Each
copy feeds the multipliers of one phase. A single bank would put about 44
loads on every digit.

The loads of a flop do not grow with TAPS, because a further tap adds operand
copies and bank digits rather than loads on the existing ones. At TAPS = 8,
``make check-fanout`` reads at most 19 loads on the final layout, on digits
of the phase-0 bank: 15 partial-product inputs, 3 inputs of the ``ACTIVE``
read-back and the scan data input of the next flop on the chain. TAPS = 7
gave the same 19 on the same kind of flop.

The active bank loads from the shadow bank in one clock, through
``peq_clock_gate`` instances whose enable is the load strobe. The strobe then
drives only the enable pins of the gates rather than a select at each of the
256 bank flops, and its register is copied where the gates outnumber 20. The
rest of the filter is not gated.

Pass-through
------------

The return-path bus and its valid bit, 97 bits, pass through two register
stages with no logic, so they leave exactly two cycles after they arrive. Only
the valid bits are reset. Stage 1 sits at the south edge and stage 2 at the
north edge, so each register faces its own pins. With 3.5 ns of budget outside
on each side, 6.51 - 3.5 - 0.21 = 2.80 ns remain between a pin and its
register, and the full period less uncertainty, 6.30 ns, carries each bit
about 1,100 um up the corridor through repeaters.

Capture and memories
--------------------

Four ``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros of 596.48 x 118.78 um, each
with its pins on one long edge, form two pairs. Pair A is TX0 and FB0, and
pair B is TX1 and FB1. A capture writes one clock word a cycle into addresses
0 to 255 of both memories of the fill pair, which is 1,024 samples or 1.78 us
of signal. A transmit word holds the four samples, the valid bit in bit 40 and
zeros above it. A feedback word holds four 12-bit samples.

Each macro sits behind ``peq_sram_256x48``, which ties ``A_DLY`` high and
``A_BM`` to all ones, ties off the BIST inputs, and disables the macro while
``test_mode`` is high. Every macro output is registered by a flop at the macro
edge with no logic in front of it, so read data appears two cycles after the
read cycle.

The 48 read registers of a macro load only in the cycle after a read. A flag
set by the read opens a ``peq_clock_gate`` for them, and between reads they
keep their last word. No unit takes a word other than two cycles after its
read, so nothing that a unit sees changes. Up to release 2.2 the registers
loaded on every edge. In the bench's workload run, which is also the window
of the power check, the macros are read in these shares of its 12,107 ``clk``
edges, counted from the macro's enable and write pins:

.. list-table::
   :header-rows: 1

   * - Memory
     - Reads
     - Share of cycles
   * - TX0
     - 3,986
     - 32.9%
   * - FB0
     - 4,098
     - 33.8%
   * - TX1
     - 5,976
     - 49.4%
   * - FB1
     - 6,144
     - 50.7%

All but two of them are LMS reads (the two are capture-memory window reads on
TX0 and FB0), since the workload runs no search. From the cells' Liberty
clock-pin energy at the typical corner the gates were estimated to save
0.50 mW net of the four gates and their flags, and 0.67 mW by the power
check's own arithmetic on the release 2.2 layout. On the layout of release
3.0 the workload power fell from 43.43 to 42.61 mW between flow runs 45 and
46, which differ in the gates alone.

The power check's window is the workload run, which holds no delay search. A
search reads its pair's FB macro in every cycle of its 2,048-cycle window and
its TX macro in nearly every one, so there the gates of the pair being read
open on every edge and save nothing, while the other pair is idle. ``make
activity`` runs the manual bench test, which captures, searches and updates,
with a monitor outside the bench that counts the reads and the read registers'
clock pulses, and ``make report-read-power`` prices them from the cells'
Liberty energy at the typical corner, the final netlist and its extracted
wires. On the 4.0 layout it gives, for the four macros together:

.. list-table::
   :header-rows: 1

   * - Window
     - Reads, TX0 / FB0 / TX1 / FB1
     - Clock power without the gates
     - With the gates, gates included
     - Saving
   * - Workload, 12,108 edges
     - 32.9 / 33.8 / 49.4 / 50.7%
     - 1.121 mW
     - 0.502 mW
     - 0.619 mW
   * - Manual test, 36,544 edges
     - 0 / 0 / 17.1 / 17.5%
     - 1.121 mW
     - 0.128 mW
     - 0.993 mW
   * - Its search, 2,065 edges
     - 0 / 0 / 96.5 / 99.2%
     - 1.121 mW
     - 0.599 mW
     - 0.522 mW

During the search the gates of TX1 and FB1 cost 0.000 and 0.006 mW more than
they save, and the saving comes from the idle pair. The estimate leaves out
leakage, data energy, which is the same with or without the gates, and the
wire from each gate's parent net, and it assumes that without the gates the
same seven leaf buffers would clock the registers on every edge.

SRAM timing
~~~~~~~~~~~

The figures below are read from the macro's Liberty models at the slow corner
(1.08 V, 125 C) and the fast corner (1.32 V, -55 C). Each is the worse of
rise and fall, for clock slews from 8 ps to 0.11 ns, data slews of 8 ps for
the holds and 0.11 ns for the setups, and output loads up to 10 fF.

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow (ns)
     - Fast (ns)
   * - ``A_CLK`` to ``A_DOUT``
     - 5.26 to 5.32
     - 1.92 to 1.94
   * - ``A_DIN`` hold
     - 1.08 to 1.11
     - 0.42 to 0.43
   * - ``A_ADDR`` hold
     - 0.85 to 0.94
     - 0.34 to 0.39
   * - ``A_MEN``, ``A_WEN`` hold
     - 0.38 to 0.47
     - 0.18 to 0.23
   * - ``A_MEN``, ``A_WEN`` setup
     - 0.45
     - 0.21
   * - ``A_DIN`` setup
     - -0.86
     - -0.25
   * - ``A_ADDR`` setup
     - -0.60
     - -0.18

The read path binds. From the 6.51 ns period you lose 5.32 ns to the macro,
0.27 ns to the 5% late derate on it, 0.21 ns to setup uncertainty and about
0.19 ns to the setup of the edge flop, which leaves 0.52 ns (0.95 ns at
6.94 ns). The short wire to the edge flop and the skew between the clock pins
of macro and flop take about 0.15 ns, so about 0.4 ns remains.

The SRAM clock pins are therefore advanced in the tree (useful skew), which
adds the advance to the read margin and takes it off every input hold
requirement. The memory branch bounds the advance. Its clock runs from the
``clk`` pin on the west edge to the middle of the channel and fans out to the
four macros, which takes three buffer stages and about 0.70 ns at the slow
corner, while the register tree takes about 1.29 ns (see Clock tree budget).
The advance is therefore set to 0.55 ns at the slow corner. Every delay cell
that the clock stage can add to the branch moves the advance by 0.15 ns or
more, since a delay cell spread along the branch drives a long wire and a
buffer at the channel buffer's input drives a large load. The stage
therefore trims the advance by the drive of the branch buffers instead, and
keeps the change that brings it nearest the aim. In release 3.0 the branch
at full drive gives 0.59 ns at the clock stage, and the leaf buffers trimmed
to ``sg13g2_buf_4`` give 0.567 ns. The routed layout reads 0.535 to 0.559 ns
at the slow corner and 0.252 to 0.272 ns at the fast one, that of
release 4.0 0.562 to 0.570 ns and 0.260 to 0.267 ns, that of release 5.0
0.556 to 0.564 ns and 0.271 to 0.279 ns, and that of release 7.0 0.570 to
0.577 ns and 0.264 to 0.269 ns (flow run 68). The tree's own delay moves with
each placement, so from release 7.0 the stage of ``peq`` also raises an
advance that falls more than 0.025 ns short of the aim, by a stronger port
buffer, stronger leaf buffers or both, and keeps the change nearest the aim:
flow run 67, which only trimmed down, left 0.500 ns, and run 68 raised the
port buffer and read 0.557 ns at the clock stage. Release 2.1 read
0.56 to 0.57 ns untrimmed, release 2.0 0.55 to 0.56 ns and release 1.1 0.65
to 0.66 ns. The paths that the advance moves keep this slack on the released
layout (``make report-paths`` with the parasitics of sign-off run 22 on flow
run 59 at 6.51 ns, with flow run 54 of release 4.0 at 6.94 ns in brackets):

.. list-table::
   :header-rows: 1

   * - Paths
     - Check, corner
     - Worst slack
     - Endpoint
   * - Into the macros
     - setup, slow
     - +0.481 ns (+0.726 ns)
     - ``u_sram_tx1.u_macro/A_MEN``
   * - Macro to read register
     - setup, slow
     - +0.407 ns (+0.456 ns)
     - ``u_sram_fb0.rdata[41]``
   * - Into the macros
     - hold, fast
     - +0.098 ns (+0.090 ns)
     - ``u_sram_tx0.u_macro/A_DIN[17]``
   * - Macro to read register
     - hold, fast
     - +1.511 ns (+1.512 ns)
     - ``u_sram_tx1.rdata[3]``

Release 2.1 kept +0.987 ns on the read path. In 3.0 the read registers,
now behind their clock gates, take the clock 0.44 to 0.49 ns after their
macro on the worst paths, and the path keeps +0.522 ns, +0.456 ns in 4.0 and
+0.407 ns in 5.0 at the shorter period, where the read register takes the
clock 0.42 ns after the macro. The read registers stand in strips beside the
macro outputs, so the wire from ``A_DOUT`` adds only 0.03 ns.

At the aim, ``A_DIN`` needs 1.09 - 0.55 + 0.05 =
0.59 ns after the launching edge, against about 0.27 ns of flop
clock-to-output at a light load, and ``A_ADDR`` needs 0.35 ns. At the fast
corner the advance shrinks with the cell delays of the tree, to about
0.27 ns, and ``A_DIN`` needs about 0.20 ns against a flop clock-to-output of
0.12 ns. Delay cells at the macro inputs cover what is left at either corner.
They cost the data inputs nothing, since those have 0.86 ns of negative setup.
Note that the macro's fast model is characterized at -55 C and is used with
the cells' fast corner at -40 C.

The enables bind on the write side. The 6.51 ns period less the 0.55 ns
advance, the 0.21 ns uncertainty, the 0.45 ns setup of ``A_MEN`` and about
0.45 ns of launching clock-to-output leaves 4.85 ns (5.3 ns at 6.94 ns), and
the 5% derate brings that to about 4.6 ns for address, enable and data
logic. The read address of the
engines takes the same path and the same budget.

Delay estimator
---------------

The estimator correlates each feedback sample with the sign of the transmit
sample L samples earlier, for lags L from 0 to 63. The sign takes the place
of a multiplier, as in the adder-only skew detector of Jia-Yi Hu, *Design of
a Timing Skew Calibration Processer for High-speed Time-interleaved ADCs*
(master's thesis, 2018, chapter 3). The sum R[L] and the sign function are
defined in the Hanoi-PEQ interface, section Delay search.

Each clock reads one feedback word and adds or subtracts its four samples into
8 accumulators, one for each lag of the pass, which makes 32 add or subtract
operations a clock. The 64 lags take 8 passes of 256 words, so a search reads
for 8 x 256 = 2,048 consecutive cycles (14.2 us).

A sum has at most 1,024 terms of magnitude at most 2,048, so every R lies in
[-2,096,128, 2,097,152]. That fits 22 bits signed except for its upper end,
which needs all 1,024 feedback samples at -2,048 against negative transmit
samples at lag 0. That single sum is saturated to 2,097,151 in the 22-bit
result. Lag 0 then still wins, because no other lag can pass
2,048 x 1,023 = 2,095,104, so the peak lag is exact in every case.

The peak is the largest R, and among equal values the smallest lag. The
search keeps the best lag so far and replaces it only with a strictly larger
sum, taking lags in increasing order. The last read's data reaches the edge
register two cycles after the read and is accumulated in the third, and the
8 sums of the last pass are then compared with the best of the earlier passes.
The result is written exactly 16 cycles after the last read, which leaves room
to pipeline that compare, so the search takes 2,047 + 16 = 2,063 cycles from
its first read to the write of ``DELAY``. A new search or update is refused
until then, so one search follows another no sooner than that.

Coefficient update
------------------

The update is block LMS over one capture. The error, the gradient and the
coefficient arithmetic are defined in the Hanoi-PEQ interface, section
Coefficient update, and their widths follow from the sample ranges.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range or format
     - Bits
   * - Aligned transmit sample t << G, G up to 2
     - -2,048 to 2,044
     - 12
   * - Error e = (t << G) - f
     - -4,095 to 4,092
     - 13
   * - Product e t
     - 13 x 10 signed
     - 23
   * - Gradient g[k], 1,024 products
     - 23 + 10
     - 33
   * - Coefficient w[k]
     - 14 fraction bits, -2.0 to just under 2.0
     - 16
   * - Filter coefficient c[k]
     - w[k] rounded half up to 6 fraction bits, saturated
     - 8

A signed 13 x 10 product needs 23 bits, and 1,024 of them need 10 more, so the
gradient is 33 bits. Because e never reaches -4,096, every product is within
4,095 x 512 = 2,096,640 of zero and every gradient is within 2^31 of zero.
The rounding add of 2^(S-1), at most 2^30, therefore never overflows 33 bits.

The step is 2^-S. The new w[k] is the old one plus g[k] shifted right by S
with rounding, saturated to 16 bits. The filter coefficient is
``(w[k] + 128) >>> 8`` saturated to 8 bits, so w[0] = 0x4000 (1.0) gives
c[0] = 64. Note that c changes only when w crosses a rounding boundary every
256 steps of w, so a very small step leaves the filter unchanged.

Four multiply-accumulates, one for each phase, take the four samples of one
word a clock, so each tap needs 256 cycles and an update reads for
256 x TAPS cycles (2,048 at TAPS = 8). The error of sample n needs
t[n-D] and the product needs t[n-D-k], so for tap k the engine holds a window
of k + 4 transmit samples, which is at most ceil((TAPS+3)/4) + 1 transmit
words around the read address.

The active bank loads exactly 32 cycles after the last read. Each
coefficient takes its step, rounding and saturation eight cycles after the
last read of its own tap, so the 32 cycles after the last read hold the last
tap's read, error, multiply-accumulate pipeline and step (8 cycles), with the
rest as margin. The gradient registers are double-buffered, so the next
update can start reading in the cycle after the last read while this drain
runs. In continuous mode one update then ends every 256 x TAPS cycles.

Loop delay and step size
~~~~~~~~~~~~~~~~~~~~~~~~

In continuous mode update k+1 trains on data captured while the filter used
the result of update k-1, because the capture for update k+1 can only start
once update k-1 has loaded. The update loop therefore has one update of delay.
For a single mode of the coefficients with loop gain a, the coefficient
error v follows

::

    v[k+1] = v[k] - a v[k-1]

whose roots solve z^2 - z + a = 0. For a up to 1/4 both roots are real and
below 1. Above 1/4 they are complex with magnitude sqrt(a). The loop is
therefore stable only for a < 1, and not for a < 2 as it would be without the
delay. At a = 1 it rings without decay, with a period of 6 updates. It
converges fastest at a = 1/4, where the error shrinks by about half every
update with no overshoot.

The loop gain follows from the arithmetic above. With 1,024 terms, a feedback
gain h from filter output to feedback sample, and a transmit power lambda in
LSB squared (the largest eigenvalue of the transmit correlation over the taps
for a coloured signal), it is

::

    a = h x lambda x 1024 / 2^(S + 14) = h x lambda x 2^-(S + 4)

For example, at h = 2^G and a white transmit signal of 128 LSB rms
(lambda = 2^14), a = 2^(G + 10 - S). S = G + 10 would be the best choice for
a loop without delay but sits on the edge of stability here. Choose
S = G + 12 (a = 1/4), and at least one more for a strongly coloured signal.

Continuous mode
---------------

In continuous mode one sequencer orders captures, swaps, updates and loads
by the rules of the Hanoi-PEQ interface, section Continuous mode. The table
follows them for TAPS = 8, with the default settling time of 32 cycles.
Cycles count from the first read of update 0, and pair B is the first fill
pair because a core reset leaves pair A as the read pair.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - -256 to -1
     - capture 0 fills pair B
   * - 0
     - pairs swap, update 0 reads pair B, capture 1 starts into pair A
   * - 255
     - capture 1 writes its last word and waits for its swap
   * - 2,047
     - last read of update 0
   * - 2,048
     - pairs swap at the boundary, update 1 reads capture 1
   * - 2,079
     - active bank takes the result of update 0 (32 cycles after its last read)
   * - 2,111
     - settling time over, capture 2 starts into pair B
   * - 2,366
     - capture 2 writes its last word, well before the next boundary
   * - 4,096
     - pairs swap, update 2 reads capture 2, taken with the result of
       update 0
   * - 4,127
     - active bank takes the result of update 1

The settling time ``CTRL.SETTLE`` must cover the filter latency and the
largest lag, 5 + 16 = 21 cycles, so that the first captured feedback word
already reflects the new coefficients. The default of 32 leaves 11 cycles.

The largest settling time that keeps the cadence follows from the same
timeline. With P = 256 x TAPS, update k-1 loads at cycle 31 of update k, the
next capture starts at 31 + SETTLE, writes its last word at 286 + SETTLE and
ends one cycle later. It must end by cycle P, where update k+1 is due, so
SETTLE may be at most P - 287. For TAPS = 6 (P = 1,536) that is 1,249 cycles,
and 1,761 for TAPS = 8. The field is 8 bits wide, so every value you can
write keeps one update every 256 x TAPS cycles.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Setup uncertainty
     - Hold uncertainty
     - Loads
   * - ``clk``
     - 6.51 ns (6.94 ns up to release 4.0)
     - 40 ns
     - 0.21 ns
     - 0.05 ns
     - every core register, the clock gates, the four SRAMs, the core half of
       the bridge
   * - ``pclk``
     - 25 ns
     - 40 ns
     - 0.6 ns
     - 0.05 ns
     - the APB half of the bridge

The two clocks are asynchronous. Every path between them lies in
``peq_apb_bridge``, where a four-phase request and acknowledge pair crosses
through ``peq_sync`` while the address, write data and read data are held
stable. The held paths keep a maximum-delay bound in the constraints rather
than a false path, because they must settle before the synchronized request
is seen. The bound is one ``clk`` period: the held word is used no earlier
than one edge after the synchronizer's first stage takes the request, and the
request is launched with the word. The constraints of both modes read the
period from one file (``constraints/peq_period.tcl``), and every bound derived
from it follows it: the crossing bounds and the scan port bounds of half a
period.

In ``shift`` the scan enable is 1, so every scan flop takes its scan input and
every clock gate is open, and test mode is 1. The chains are timed at the
shift clocks' 40 ns. The kit's scan flops check D against the clock whatever
the scan enable, so the functional D paths are timed too, at 40 ns, though no
flop captures D in this mode. Each chain holds one clock domain. The
functional crossings are timed in ``shift`` with the functional bound of one
core period and not the shift period, because their cells and wires are those
of ``func`` and a looser bound would let ``shift`` pass a crossing that
``func`` fails. The worst ``shift`` setup path is therefore the same
``pclk`` to ``clk`` crossing as in ``func``.

The ``clk`` tree is rooted in the channel near the die centre. Its branch
to the filter band leaves through the passage between the lower SRAMs, and
no leaf takes registers from both sides of the lower SRAM row (see Clock tree
budget). The SRAM clock pins are advanced by 0.55 ns, as derived in SRAM
timing, and the ``pclk`` tree serves the bridge only. Clock gates are
``peq_clock_gate`` around ``sg13g2_slgcp_1``, with the scan enable on
``scan_en``. The coefficient banks, the capture write logic, the SRAM read
registers, the estimator, the LMS and the register groups are gated.

Clock tree budget
~~~~~~~~~~~~~~~~~

The chip balances the four copies of the block and their neighbours against
the ``clk`` insertion delay that the block's Liberty model carries, and the
5% derate acts on every part of the tree that launch and capture do not
share. The tree is therefore kept as short as the die and the sink count
allow, and its budget is derived from them.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Figure
   * - ``clk`` sinks
     - 3,303 flops and 24 clock gates at TAPS = 8, and the four SRAMs on a
       branch of their own
   * - Leaf buffers, at most 8 loads each (the kit's fanout limit)
     - at least 3,327 / 8 = 416
   * - Branching levels above the leaves at fanout 8
     - 416, 52, 7, 1, so three levels, plus the leaves and the root buffer
   * - Longest way from the pin to a register
     - from the middle of the west edge to a corner of the east corridor,
       1,532 + 503 = 2,035 um
   * - Delay of one stage at the slow corner
     - 0.15 to 0.20 ns, for a buffer that drives 8 loads or 300 to 400 um of
       clock wire

The five levels of the tree span the 2 mm from the pin to the far corners
only if the upper levels' wires are repeated once or twice, so a register
sees six or seven stages, 1.1 to 1.3 ns at the slow corner. The budget is a
mean insertion delay of at most 1.4 ns at the slow corner (20% of the
6.94 ns period, 21.5% of 6.51 ns) and a skew between registers of at most 0.25 ns, which the routed
wires set more than the cells. A path whose launch and capture part at the
root then loses 2 x 5% of 1.3 ns, 0.13 ns, to the derate.

The tree builder is given the buffer list, the root buffer, the cluster size
and a cluster diameter of 130 um. A fixed buffer distance of 150 um made it
place a repeater every 150 um on each branch and pad every other branch to
match, which gave a tree 22 to 25 levels deep with a mean insertion delay of
3.0 ns (runs record "Clock tree").

The lower memory row parts the sinks, and no clock wire should cross it. The
builder clusters leaves by distance alone, so up to release 2.2 a leaf could
gather registers on both sides of the row and reach round its end. Releases
3.0 and 4.0 gave the sinks of each side a buffer of their own while the tree
was built and took the side buffers out afterwards. At 6.51 ns the builder
copied the south side buffer 14 times and hung the copies on three branches,
so that taking them out left three leaf buffers driving 35 to 38 loads, far
over the kit's fanout limit of 8, and the mean insertion delay at 1.454 ns
(flow run 55). From release 5.0 the clock stage builds the tree over all
sinks at once:

1. The builder forms each leaf from sinks that lie within 130 um of each other
   in a straight line. The lower row with its two halos is 138.78 um high, so
   no leaf can hold registers from both sides of it. The diameter also keeps
   the sparse registers of the gated groups in small leaves; without one they
   gave leaves up to 740 um wide.
2. A tree buffer above the row whose loads all lie below it moves to the
   south mouth of the passage between the lower SRAMs, and the other way
   round. The placement estimates take its wire straight across the row, which
   balanced the tree on a delay 0.1 ns shorter than the routed one. No buffer
   needed the move in release 5.0.
3. The tree is evened out once, with a skew aim of 0.08 ns, before the memory
   branch joins it. This took the skew on placement estimates from 0.138 to
   0.095 ns (flow run 59).

The 130 um is the builder's setting, which it applies to the sinks as they
stand when it forms the leaves, in a straight line. It is not a bound on the
finished layout. A gated group with fewer registers than its leaves can hold,
or registers spread wider, still ends in one leaf, and repair and legalization
move registers after the tree is built. ``make check-clocks`` gives each leaf's
width as the longest Manhattan distance between two of its registers, and
beside it the half-perimeter of their box. It lists every leaf wider than
130 um with its straight-line width and the spread of its registers' clock
arrivals, which is what the width costs in skew. It fails if a leaf drives
registers both south and north of the row, and so does the clock stage.

.. list-table::
   :header-rows: 1

   * - Leaves of ``clk``, final layout
     - North of the lower row
     - South of it
     - East or west of its ends
   * - Release 5.0 (flow run 59), leaves
     - 236
     - 165
     - 89
   * - Widest, between two registers
     - 177.5 um (4 registers of the register file and a read flag, 125.8 um
       in a straight line)
     - 168.2 um (3 registers behind a coefficient bank gate of filter
       phase 0, 142.7 um in a straight line)
     - 129.2 um
   * - Leaves over 130 um, and over 150 um
     - 2, and 1
     - 4, and 1
     - 0, and 0
   * - Largest box half-perimeter
     - 203.0 um
     - 168.2 um
     - 139.2 um
   * - Release 4.0 (flow run 54), leaves
     - 229
     - 175
     - 82
   * - Widest, between two registers
     - 158.2 um (an estimator gate's leaf of 3 registers)
     - 258.4 um (a coefficient bank of filter phase 3)
     - 145.1 um
   * - Leaves over 150 um
     - 1
     - 2
     - 0
   * - Release 3.0 (flow run 49), leaves
     - 219
     - 167
     - 83
   * - Widest, between two registers
     - 175.1 um
     - 188.5 um
     - 149.2 um

The six leaves of release 5.0 wider than 130 um hold 3 to 8 registers each,
and their registers' clock arrivals lie within 0.002 ns of each other at the
slow corner, so they cost the skew nothing worth a split. Each is the leaf of
a small gated group or of a few registers at a region's edge. No leaf crosses
the row. The routed figures below are from ``make check-clocks`` on the final
layout of release 5.0 (flow run 59), with those of release 4.0 (flow run 54)
in brackets.

.. list-table::
   :header-rows: 1

   * - Figure, routed, ``func``
     - Slow corner
     - Fast corner
   * - Mean insertion delay of the registers
     - 1.319 ns (1.347 ns)
     - 0.571 ns (0.573 ns)
   * - Skew between registers
     - 0.149 ns (0.195 ns)
     - 0.086 ns (0.084 ns)
   * - Port register farthest from the register mean
     - 0.055 ns (0.075 ns)
     - 0.043 ns (0.039 ns)
   * - SRAM clock advance
     - 0.556 to 0.564 ns (0.562 to 0.570 ns)
     - 0.271 to 0.279 ns (0.260 to 0.267 ns)

``make check-clocks`` judges these figures. It fails if, in ``func`` at the
slow corner, the mean insertion delay exceeds 1.4 ns, the skew exceeds
0.25 ns or an SRAM clock advance leaves 0.50 to 0.60 ns (the 0.55 ns aim of
SRAM timing, within 0.05 ns), or if in any mode and corner a register on a
port path lies further from the register mean than 3% of the clock period,
the sign-off's rule for a block with macros. A figure that it cannot measure
fails too. It also fails on a ``clk`` leaf with registers on both sides of
any memory row, since its wire would run round the row's end. ``make
check-clocks-fault`` runs it with a skew budget of 0.05 ns and passes only if
it fails on the skew, and ``make check-clocks-row-fault`` runs it on a copy of
the final layout with one register of a leaf moved above the north row and
passes only if it fails on that leaf.

Resets
~~~~~~

Both resets are active low, asserted asynchronously and released through
``peq_reset_sync`` after two edges of their own clock. The bridge sees the
core reset through a ``peq_sync`` in the ``pclk`` domain. What each reset
clears and keeps is given in the Hanoi-PEQ interface, section Resets.

A reset must last until the bridge has seen it and the request and
acknowledge lines have passed their synchronizers, so that no synchronizer
still holds a request or acknowledge from before the reset when it ends. The
worst case is a core reset during a transfer that has been forwarded but not
acknowledged. The minimum adds the three crossings on that path in series,
each bounded by the first edge of the receiving clock and two stages. Some of
them act side by side in practice, so the sum is an upper bound.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Bound
   * - Core reset into the bridge
     - 3 ``pclk`` periods, 75 ns
   * - Request into the core
     - 3 ``clk`` periods, 20.8 ns
   * - Acknowledge into the bridge
     - 3 ``pclk`` periods, 75 ns
   * - Margin
     - 1 ``pclk`` period, 25 ns
   * - Minimum reset length
     - 195.8 ns, taken as 8 ``pclk`` periods (200 ns)

The two-stage reset synchronizers assert at once and release two edges after
the reset ends, so they add nothing to the minimum, though they keep each
domain in reset for two more edges of its own clock. An APB reset alone passes
fewer crossings, since the request falls at once, and it keeps the same
minimum so that one figure serves both resets.

Modes and scan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk`` and ``pclk``
     - Use
   * - ``func``
     - 0
     - 0
     - 6.51 ns and 25 ns
     - normal operation
   * - ``shift``
     - 1
     - 1
     - both 40 ns (25 MHz)
     - scan shift

The design is full scan. There are 9 chains, each in one clock domain: chains
0 to 7 on ``clk`` and chain 8 on ``pclk``. The flops are swapped for scan
flops after the floorplan, and the chains are stitched by location after
global placement, so ``scan_out`` is driven low in the RTL. No chain ends on
the first stage of a synchronizer. The clock gates pass the clock while
``scan_en`` is high. In ``test_mode`` the reset synchronizers pass ``rst_n``
and ``presetn`` straight through, so the tester controls the resets, and the
SRAMs are disabled.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle, 3:2 wide, at 53% utilization, where utilization
counts the standard cells and the SRAMs against the core area. Release 1.0
sized it from this estimate.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Area (mm2)
   * - Scan flops
     - 4,200 x 64 um2
     - 0.269
   * - Other cells
     - 28,000 x 11 um2
     - 0.308
   * - Clock tree and repair
     - 15% of the cells
     - 0.087
   * - Standard cells
     -
     - 0.663
   * - SRAMs
     - 4 x 596.48 x 118.78 um
     - 0.283
   * - Placed area
     -
     - 0.946
   * - Core at 53%
     - 0.946 / 0.53
     - 1.785

A 3:2 rectangle of 1.785 mm2 has sides of sqrt(1.785 x 1.5) = 1.636 mm and
1.091 mm, which is taken as a core of about 1,640 x 1,095 um.

Trial synthesis replaced these figures. At TAPS = 7 the netlist has 25,604
cells and 3,218 flops, 420,734 um2 with scan flops. The clock tree, the
repairs and the memory clock branch then added about 23% of the cell area,
not 15%, so the floorplan sizes the core for the netlist's area grown by 24%
plus the SRAMs, at 53%. That gave a core of 266 rows of 3,171 sites
(1,522.08 x 1,005.48 um) inside a die of 1,542.24 x 1,028.16 um
(1,585,669 um2, ratio 1.5000), which was fixed at RTL freeze. The channel
between the memory rows was sized in the same way, from the area of the
capture unit, the estimator and the LMS, to 349.8 um, and it is fixed too,
because the rows place the west-edge pins. At TAPS = 8 the netlist has
27,350 cells and 3,376 flops, 446,841 um2 with scan flops, and would ask for
a core of 271 rows of 3,230 sites and a channel of 357.0 um. Release 2.0
keeps the outline and channel of release 1.0, so the pins are unchanged, and
its final layout fills the core to 50.2%, below the 53% target (runs record
"Release 2.0 at eight taps").

From release 4.0 the outline is sized from the final layout of release 3.0
instead of the trial's estimate, because that outline, fixed for seven taps,
left the eight-tap layout at 51.0%. The floorplan script measures the netlist,
grows it by what release 3.0 grew from its floorplan to its final layout, adds
the SRAMs and sizes a 3:2 die at 53% in whole rows and sites. The figures are
those of flow run 49, the final layout of release 3.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Value
   * - Netlist at the floorplan, with scan flops
     - measured
     - 447,037 um2
   * - Standard cells of the 3.0 final layout, spares included
     - measured
     - 496,561 um2
   * - Growth from floorplan to final layout
     - 496,561 / 447,037 - 1
     - 11.1%
   * - SRAMs
     - 4 x 596.48 x 118.78 um
     - 283,400 um2
   * - Placed area
     - 447,037 x 1.111 + 283,400
     - 779,961 um2
   * - Core at 53%
     - 779,961 / 0.53
     - 1,471,624 um2
   * - Core in whole rows and sites
     - 261 rows of 3.78 um, 3,112 sites of 0.48 um
     - 1,493.76 x 986.58 um, 1,473,714 um2
   * - Die with margins of 3 rows and 21 sites
     - (1,493.76 + 20.16) x (986.58 + 22.68) um
     - 1,513.92 x 1,009.26 um, 1,527,939 um2, ratio 1.5000

The height comes from the core area and the margins at a ratio of 1.5, and is
rounded up to whole rows. The sites then follow from 1.5 times the die
height. The die is 57,730 um2 smaller than that of releases 1.0 to 3.0 (3.6%),
which is 0.231 mm2 for the chip's four copies. The outline was fixed again on
the 3.0 RTL before the 4.0 layout, so a later change of the RTL keeps the pins
in place, and the floorplan prints the outline that its netlist would ask for
beside the fixed one. The 4.0 final layout fills the core to 52.9%, and ``make
check-floorplan`` requires the final layout to lie within half a point of 53%.

The channel between the memory rows is sized in the same way. The capture
unit, the estimator and the LMS count 200,972 um2 in the netlist, and in the
3.0 final layout the cells between the rows came to 232,229 um2, so the engines
grow by 15.6%. At a channel density of 0.6 that gave a channel of 333.9 um,
and global routing left 3,103 overflow tracks in it (flow run 50), twice the
1,504 of release 3.0. The density is therefore 0.57, which gives 350.4 um and
left 991 tracks (flow run 51). The rows, the passages, the regions, the straps
and every pin are placed from the outline and the memories by the floorplan
script, as for release 3.0.

From release 5.0 the floorplan of 4.0 is held for the chip, which places the
block on the 4.0 abstract. The outline was already fixed in rows and sites.
The channel is now sized from the engines' area of the 4.0 netlist,
200,972 um2, which the settings hold, and not from the netlist being laid
out, because a change of about +2,000 or -290 um2 in the engines would move
the lower memory row by a row, and with it 48 ``fb_in`` pins, 41 ``tx_out``
pins and a supply strap. The 6.51 ns netlist has 202,834 um2 in the engines
and would ask for a channel of 353.5 um; the floorplan prints that beside the
held 350.4 um. Everything else in the floorplan is derived from the outline
and the memories, so the held input gives the 4.0 geometry, and ``make
check-pins`` proves it on the abstract (see Pins). The 5.0 final layout fills
the core to 53.2% (flow run 59).

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - South band, full width, about 40% of the height
     - the filter in the band's middle and east thirds, its four phases side
       by side with phase 0 in the north-east (phases 1, 3, 2, 0 from west
       to east in release 5.0, 3, 1, 2, 0 in 4.0), each with its own
       coefficient banks, and the west third under TX1 empty
   * - North-west
     - the SRAM sandwich, with the capture unit, the estimator and the LMS in
       the channel between its rows
   * - North-east
     - the APB bridge and the register file, under the APB pins
   * - East corridor, full height
     - the pass-through, with stage 1 at the south edge and stage 2 at the
       north edge, free of SRAMs and their halos

The placed cells fall into the regions as below. ``make report-regions``
reads the final database, takes each region's box from the macros, their
halos and the return-path pins, and counts a cell where its centre lies.
Cells that the layout tool added (port, repair and hold buffers) count as
other, and the clock tree and the spare cells count apart. The figures are
from the final layout of release 5.0 (flow run 59), with release 4.0's (flow
run 54) beside them.

.. list-table::
   :header-rows: 1

   * - Region
     - Cell area (um2)
     - Share
     - Largest parts (um2)
     - 4.0 (um2)
   * - South band
     - 207,324
     - 41.5%
     - filter 186,929, other 13,514, clock tree 3,734, spares 3,148
     - 207,622
   * - North-west, the sandwich and its channel
     - 234,566
     - 46.9%
     - LMS 96,822, estimator 74,536, capture 29,128, other 23,117, clock
       tree 6,018, spares 4,659
     - 231,835
   * - North-east
     - 41,434
     - 8.3%
     - register file and bridge 34,597, other 4,380, clock tree 1,553,
       spares 882
     - 40,982
   * - East corridor
     - 16,663
     - 3.3%
     - pass-through 12,323, other 3,279, spares 441, clock tree 403
     - 16,128
   * - Total
     - 499,987
     -
     -
     - 496,567

The report also splits the filter's share of the band into thirds of its
width and gives the spread of each phase (release 5.0, flow run 59).

.. list-table::
   :header-rows: 1

   * - Filter part
     - Cell area (um2)
     - Middle 80% of its area, x (um)
     - Middle 80% of its area, y (um)
   * - West third of the band
     - 0
     -
     -
   * - Middle third
     - 102,098
     -
     -
   * - East third
     - 84,830
     -
     -
   * - Phase 1
     - 39,959
     - 527 to 800
     - 191 to 365
   * - Phase 3
     - 40,095
     - 612 to 829
     - 43 to 225
   * - Phase 2
     - 40,033
     - 916 to 1,080
     - 112 to 338
   * - Phase 0
     - 39,933
     - 1,118 to 1,317
     - 153 to 365

The plan stacked four phase strips across the full width of the band. The
layout instead places the phases side by side in the band's middle and east
thirds, and this page describes that layout. Each phase is a block of its own
with almost no wires to the others, so the placer packs it at the placement
density around its own operand copies and banks. The filter's external nets
then pull the whole filter east and north, towards its output pins on the
east edge, the shadow bank in the LMS and the register read-back, and only 41
transmit inputs pull west (runs record "Filter placement"). A fence that
spread the filter over the full band lengthened its wires and raised the
workload power from 42.17 to 44.1 mW, so the plan's band was given up. The
west third of the band under TX1 holds almost no cells, which leaves its
tracks to the nets that run round the west end of the sandwich.

Global placement holds the engines in the channel, the register file and the
bridge in the north-east and, from release 3.0, the filter in the band's box,
and the fences are dropped once it ends. The filter's fence only stops the
phase next to the lower SRAM row from spilling round the row's ends into the
channel, which put 57 filter cells north of the row in flow run 42 and hung
their registers on a clock branch above the row. Within the box the filter
packs as before. Synthesis also leaves about 700 cells outside every unit,
among them the read select of the memory pairs. Each such cell joins the
fence of the unit that more than half of its neighbours belong to, and a cell
without such a majority, like the gate that zeroes a transmit sample for both
the filter and the capture, stays free. Up to release 2.2 all of them were
free, 379 stood south of the lower row in flow run 41, and nets from the read
registers above the row to a select gate below it routed up to eight times
their bounding box round the row's ends (runs record "Release 3.0").

The SRAMs have their pins on the south edge in their own orientation. TX0 and
FB0 form the top row in that orientation (R0), pins facing south. TX1 and FB1
are mirrored below them (MX), pins facing north. Both rows then face one
logic channel, which pulls the capture and LMS logic between the rows and
away from the corridor, and the shadow bank lies just south of the sandwich.
The two macros of a row take 2 x 596.48 = 1,193 um of the width, and the two
rows 238 um of the height before the channel and halos.

The macros block Metal1 to Metal4, and Metal5 over them carries the grid, so
no signal can cross a macro. The 97-bit pass-through runs north to south, so
it needs the vertical layers Metal2 and Metal4, which the macros block. It
therefore keeps to its own corridor east of the sandwich. Its 97 wires take
about 47 um of Metal2 and Metal4 tracks at 0.48 um pitch if half the tracks
stay free for other routing, and the corridor is at least that wide.

The lower SRAM row also cuts the logic south of it from the channel. In the
first routed floorplan 478 nets crossed it and global routing overflowed, so
the sandwich stands 40 um off the west core edge and leaves 40 um between the
two macros of each row. These passages are kept free of cells by placement
blockages, large nets (the core reset, ``scan_en`` and a few enables) get one
buffer tree on each side of the row, and each scan chain takes the cells
south of the row before it crosses. About 150 nets cross the row now (runs
record "Global route: the memory sandwich").

Spare cells
~~~~~~~~~~~

Once the base layers of the block are fixed, a late fix can only be made in
metal, by wiring up cells that already stand in the layout. The layout
therefore holds 43 spare groups, placed among the registers that a fix is
most likely to touch. Each group holds the cells below. The logic gates are
the functions that the synthesized netlist uses most (a22oi 3,216 times,
xnor2 2,727, nand2 2,620, inv 2,575, o21ai 2,554, nor2 2,171, a21oi 1,920)
together with a multiplexer and a buffer for a wider fix. The flop is the
design's own scan flop with asynchronous reset, so that a fix can add a
register that resets and scans like the others.

.. list-table::
   :header-rows: 1

   * - Cell
     - In each group
     - Inputs held by
   * - ``sg13g2_sdfrbpq_1``
     - 1, or 2 where the group serves 100 registers or more
     - CLK, D, SCD and SCE tied low, RESET_B tied high
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
       ``sg13g2_a22oi_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_4``
     - 1 of each
     - tie cells
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, at most 8 inputs each
     - none

Every output but the tie cells' is left open. The placement stage inserts
the groups after global placement, where the registers stand, and legalizes
them with the rest. The group places come from hexagonal lattices of 140 to
200 um pitch, each place moved to the middle of the smallest circle round its
nearest registers. The lattice with the fewest places that keeps every
register within 90 um is taken, and a place is dropped where the others
still reach every register. Legalization and repair move registers after
that, and the 5 um left keeps every register of the final layout within the
95 um reach, which ``make report-spares`` holds. Release 7.0 of ``peq`` aims
at 87 um: with 90 um, flow run 66 left a register 97.0 um from its nearest
spare flop, because legalization moved the group's flop, 16.8 um wide, 11.3 um
in a dense part of the filter band and the register 6.4 um. A group whose place falls in a fence (the
pass-through strips and the SRAM read strips) joins the fence, since a fence
is closed to other cells. Every spare is marked so that no later step
resizes, removes or rewires it.

The spare flops' clocks are tied low, so they are neither in the clock tree
nor on the scan chains, and they draw no clock power. Two other schemes were
built first (runs record "Release 2.1"). Spare flops clocked through a spare
clock gate with GATE tied low and SCE on ``scan_en``, and spliced into the
``clk`` chains, left the 40 scan inputs that followed a spare flop untimed in
functional mode, where the gate holds the clock, and sign-off failed them
(sign-off run 13). Taken off the chains, the gated flops passed, but the 40
gates' clock pins and the tree's branches to them brought the workload to
44.22 mW, over the 44.0 mW goal (run 29). Tied, they read 43.66 mW
(run 35). A fix that needs a register
therefore connects CLK to the nearest leaf of the ``clk`` tree with room
under the fanout limit of 8, D and Q to its logic, and, for a reset,
RESET_B to the nearest leaf of the core reset tree. To scan it too, it
connects SCE to a nearby ``scan_en`` net and moves the nearest chain link
through SCD and Q. All of these are metal changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 7.0 (flow run 68)
     - Release 5.0 (flow run 59)
     - Release 4.0 (flow run 54)
   * - Groups, and spare flops
     - 47, and 58
     - 43, and 59
     - 43, and 57
   * - Groups in the memory channel, the filter band and the register and
       pass-through column
     - 23, 18 and 6
     - 22, 15 and 6
     - 21, 16 and 6
   * - Spare cells, and their share of the placed cells
     - 669, 2.1%
     - 618, 1.9%
     - 616, 1.9%
   * - Spare cell area, and its share of the cell area
     - 9,567 um2, 1.9%
     - 9,130 um2, 1.8%
     - 9,003 um2, 1.8%
   * - Largest distance from a register to its nearest spare flop
     - 88.6 um
     - 93.0 um
     - 93.0 um
   * - Largest distance from a register to its nearest gate group
     - 89.2 um
     - 94.4 um
     - 90.7 um
   * - Power of the spare cells on the workload
     - their leakage
     - 0.1 uW, their leakage
     - 0.1 uW, their leakage

The count follows from the 90 um aim and the layout's register spread, and
a second flop in the 14 groups that serve 100 registers or more keeps the
spares under 2% of the cell area. Release 2.1 placed 40 groups for a 95 um
aim, and its final layout left registers up to 97.5 um from a spare flop.
``make report-spares`` reads the final layout, gives the spares by type and
region and these distances, and fails if a spare was removed or resized, if
an input is not held as the table gives, if an output other than a tie
cell's drives anything, or if a register lies more than 95 um from its
nearest spare flop or gate group. A spare that a metal-only change used is
judged instead against the list of used spares, and fails if any of its
pins is connected otherwise. ``peq``'s list, ``views/peq_top_eco.tsv``, names
no spare, so every spare of release 7.0 must be unused. ``peq_eco``'s,
``views/peq_eco/peq_top_eco.tsv``, names the 15 spares of release 7.1, and
the distances are then judged on the spares that remain. ``make report-spares-fault`` plants a resized, a removed, a
wrongly driven, a wrongly listed and an unlisted spare in a copy of the
final layout, taking a spare into use first where the list names none, and
passes only if the report fails on each. The report writes
``views/peq_top_spares.txt``, the list of the spare cells left, with their
group, region, place and orientation.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change keeps every cell, fill cell, SRAM, supply strap, pin and
the outline of a taped-out layout and changes its wiring alone, with spare
cells where it needs logic. Release 2.2 was made that way on the layout of
release 2.1: it added ``STATUS`` bit 11 (CLIPPED) and version 2 in ``ID``
with 24 spare cells wired by hand, and changed the masks Metal1 to Metal4
and Via1 to Via3 (runs record "Release 2.2"). Its design commit (2b44e81)
still rebuilds its final DEF, MD5 b185f22fa89e1d705d5cd8fc1200ab1b, from its
own checkout, which was checked again for release 3.0.

Release 3.0 is a new layout of the 2.2 function, built from the RTL by the
block's own flow, with the clip flag and ``ID`` version 2 synthesized. Every
mask is new. Its configuration therefore has no ``[frozen]`` section, since
that check compares a layout with the layout that it changes and fails on
any cell added, removed or moved, and a new layout does all three by design.
The layout stays a drop-in for 2.2: the outline, pins and pin order are
unchanged, which the pin check held against release 1.0.

Release 4.0 lays the 3.0 function out again on the smaller outline of
Outline, with every mask new and every pin moved. Its pins keep their names,
edges, layers, widths and order, which ``make check-pins`` holds against
release 3.0's abstract. Release 3.0's design commit (a5e0b95) still rebuilds
its final DEF, MD5 1e838eb6602d5a73bde1897a8078660f, from its own checkout,
which was checked for release 4.0.

Release 5.0 lays the 4.0 function out again at 6.51 ns on the 4.0
floorplan, with every mask new but the outline, every pin shape, the supply
pins and the obstructions of the 4.0 abstract, which ``make check-pins``
holds rectangle for rectangle (see Pins). Release 4.0's design commit
(9baa3e6) still rebuilds its final DEF, MD5 777453f8bc70278e4f668c10af468067,
from its own checkout, which was checked for release 5.0.

Release 7.0 lays 5.0's netlist out again with a cell at every pin (see Port
loading), with every mask new but the outline, pins and obstructions of the
5.0 abstract.

Release 7.1 is a metal-only change of the release 7.0 layout, whose final
DEF has the MD5 0fe38aa929fe67ca698dca3cc6658bdb. It adds ``STATUS`` bit 12
(FB_HIGH) and version 3 in ``ID``, as the Hanoi-PEQ interface gives them,
from 15 spare cells, and changes the masks Metal1 to Metal4 and Via1 to Via3
(runs record "Release 7.1"). It is built as follows.

- ``rtl/``, ``model/`` and ``tb/`` stay 7.0's, so ``make base`` lays the
  base out again in ``build/base`` from the RTL and fails unless its final
  DEF has the 7.0 MD5. The layout stages are deterministic at a fixed thread
  count, so the check is exact. The release 5.0 benches keep running on
  ``rtl/``.
- The RTL change is ``eco/rtl.patch``, and the model and bench change, written
  apart from the interface, is ``eco/bench.patch``. ``make DESIGN=peq_eco
  eco-source`` applies both, in that order, to a copy in ``build/eco_src``
  and fails on a patch that applies only with an offset or fuzz.
  ``design_peq_eco.json`` names the patched copy, with a ninth bench run,
  ``+test=fbhigh``.
- ``flow/peq/metal_eco.tcl`` makes the change on the base (``make
  DESIGN=peq_eco eco``, into ``build/flow_eco``). It finds the nets to tap by
  what they compute, from the kit's cell functions, wires the spares by hand
  and lists every pin of every used spare in
  ``build/flow_eco/views/peq_top_eco.tsv``. It holds every untouched net as
  special wiring, branches each tapped net from one of its own segments on
  Metal2 or Metal3, routes only the nets whose pins changed, on Metal2 and
  Metal3, and splices them into the base DEF. ``flow/peq/metal_eco_final.tcl``
  reads the result back, checks that every changed net is wired, the
  placement legal and the antennas clean, compares the DEF with the start
  outside the changed nets, and writes ``reports/metal_eco.txt``, which lists
  each used spare with its group, role and wire, every existing pin that
  changed net, every net extended by a branch or routed again, and the layers
  that differ. ``flow/lib/eco.tcl`` has the procedures for these steps.
- Nets that lose a pin (14 spare tie nets and three nets of the read path)
  are routed again whole, so their old wiring on Metal4 goes. That is why
  Metal4 and Via3 differ although every new wire lies on Metal1 to Metal3.
  An attempt to keep that wiring and cut only the stub to the lost pin
  (flow run 71) left pins that the held wiring shut in and pieces too small
  for the minimum-area rule, and was not kept.
- The change is the sign-off level ``peq_eco`` (``signoff/peq_eco.toml``,
  top ``peq_top``), with the limits of ``peq`` unchanged. Its ``[frozen]``
  table starts from the rebuilt 7.0 DEF and keeps the base layers,
  placement, pins, pin order, outline, ports and clock tree, with the flag
  flop as the clock tree's one new sink, and holds Via4 and every layer
  above it unchanged. Its goals allow no cell added, removed, resized or
  moved. Its synthesis netlist is that of the patched sources, so ``equiv``
  and ``rtl`` compare the changed layout with the new function, and 13
  planted faults of the new logic must fail ``+test=fbhigh``.
- ``peq`` stays the sign-off level of the base, with 7.0's views and an
  empty list of used spares in ``views/``. ``peq_eco`` commits its own views
  and its list of used spares in ``views/peq_eco/``. ``make signoff`` signs off
  both levels, each with every project check.

The function maps onto the spares as in the table. ``fb_word`` is the
capture unit's feedback word register, and ``capturing`` the OR of its two
write selects, the cycle in which the word is written.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares (group)
   * - Top two bits of each lane equal
     - ``xnor2`` in groups 31, 32, 33 and 34, beside the feedback memories
   * - Lanes 0 or 1, and 2 or 3, high
     - ``nand2`` (32), ``nand2`` (33)
   * - Set, inverted: ``capturing`` and a lane high
     - ``o21ai`` (34)
   * - Clear, inverted: the ``STATUS`` write strobe and write data bit 12
     - ``nand2`` (44)
   * - Hold and next state: set, or flag and not clear
     - ``o21ai`` and ``a21oi`` (44)
   * - FB_HIGH register
     - ``sdfrbpq_1`` (44)
   * - Flag under the ``STATUS`` decode, and read value of bit 12
     - ``mux2`` (44), ``mux2`` (35)
   * - Read value of bit 8 for an ``ID`` read
     - ``o21ai`` and ``inv`` (27)

The flag register's CLK joins ``clknet_leaf_182_clk``, a leaf of ``clk``
that no clock gate drives, which goes from 7 to 8 loads, so a word that the
capture writes in its last cycle and a clear with no capture running both
get an edge. Its RESET_B joins ``core_reset_tree_north_4_206_net``, a core
reset net that goes from 7 to 8 loads. Its SCE joins the scan enable net of
the chain, and it stands in the chain ahead of
``u_apb_bridge.u_core.response_rdata[4]``, so full scan holds. No net goes
over the fanout limit of 8.

The next metal-only change of a chip that carries 7.1 starts from the
changed layout, ``build/flow_eco/6_final.def``, whose MD5 the release notes
give, with the spares of ``views/peq_eco/peq_top_spares.txt``. One that
carries 7.0 starts from ``make base``, with the spares of
``views/peq_top_spares.txt``.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``tx_in_data``, ``tx_in_valid``, ``fb_in_data``, with ``clk`` and
       ``rst_n`` in the middle
   * - East
     - ``tx_out_data``, ``tx_out_valid``
   * - South
     - ``rp_in_data``, ``rp_in_valid``
   * - North
     - ``rp_out_data``, ``rp_out_valid``, the APB ports with ``pclk`` and
       ``presetn``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The return-path pins keep the return path's bit order and the same x
positions on the south and north edges, so every bit runs straight through
the corridor. That order is written as a pin-order file and delivered with the
views.

Every pin is placed by the floorplan script from the outline and the
memories. The feedback inputs are centred on the channel, ``rst_n`` and
``clk`` sit at the middle of the west edge with the transmit inputs below
them, and the transmit outputs are centred on the filter band. On the north
edge the return path takes the east end at 0.96 um a bit, 4.8 um from the
core's east edge, and the APB and scan pins lie between it and the memories at
0.96 um. The margins on either side of the APB pins are 10 um where the edge
allows it. On the 4.0 outline the edge east of the memories is 28.3 um shorter
than before, so the margins are 7.2 um, and the register column between the
memories and the corridor is 106.6 um wide instead of 132.2 um.

From release 5.0 the abstract must equal release 4.0's, so that the chip can
place the new grade where it placed 4.0. ``make check-pins`` compares the
built abstract with the 4.0 abstract (commit 9baa3e6): the size and the
macro's class, origin, symmetry and site exactly, every pin's direction, use
and port rectangles, signal and supply, rectangle for rectangle, and the
obstructions. It also reports the edge order of each side, and writes every
pin's antenna figures beside 4.0's into ``antenna_pins.tsv`` without judging
them, since they come from the rebuilt port buffers and wires.
``make check-pins-floorplan`` runs the same comparison, without the
obstructions, on the abstract of the floorplan stage, so that CI sees a pin
that moves before any layout is finished. ``make check-pins-fault`` runs it
on copies of the 4.0 abstract with two pins swapped and with one pin moved by
one track, and passes only if it fails on both. On release 5.0 it passes with
431 pins, 506 rectangles and 6 obstruction rectangles equal, and the antenna
figures differ on every signal pin; the largest ``ANTENNAMAXAREACAR`` is
1,455.5 (``tx_in_data[33]``, Metal5), against 1,514.8 in 4.0
(``tx_in_data[9]``).

From release 7.0 the abstract must equal release 5.0's in the same way, so
that the chip places 7.0 where it placed 5.0, and ``make check-pins`` compares
it with the 5.0 abstract (commit c250a04), whose pins and obstructions equal
4.0's. On flow run 68 it passes with 431 pins, 506 rectangles and 6
obstruction rectangles equal. The antenna figures differ on all 429 signal
pins: the largest ``ANTENNAMAXAREACAR`` is 24.1 (``pwdata[9]``, Metal2),
since every pin now reaches a cell within 35 um, and the ten unread inputs
carry none. ``make check-views`` also holds the abstract to 5.0's line for
line but for the antenna figures, and ``make check-views-fault`` sees it fail
on a copy of 5.0's abstract with one pin moved by one track.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - Metal1
     - east to west
     - rails along the rows
   * - Metal5
     - east to west
     - straps over the SRAM rows, which reach the macros' supply pins on
       Metal4
   * - TopMetal1
     - north to south
     - straps over the whole core, which carry the block's supply pins
   * - TopMetal2
     -
     - the chip's, which joins the TopMetal1 straps from above

Signals stay on Metal1 to Metal5. Static IR drop is held to 3% on each rail,
measured from the TopMetal1 pins. This is the block's own share, and the
chip's drop down to those pins adds to it.

Sign-off
--------

The block is signed off in two modes, ``func`` and ``shift``, each with its
own SDC. Timing is checked at the slow corner (1.08 V, 125 C) and the fast
corner (1.32 V, -40 C) with extracted parasitics and 5% OCV. The project's
sign-off command covers the testbench on RTL and netlists, coverage, mutants,
equivalence, crossings, timing, port budgets, electrical limits, placement,
routing, antennas, the power grid, IR drop, DRC and LVS. The testbench prints
four ``FIGURE`` lines, which are held to these targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - ``fir_samples_per_cycle``
     - at least 4
   * - ``fir_latency_cycles``
     - at most 8
   * - ``passthrough_latency_cycles``
     - exactly 2
   * - ``lms_cycles_per_tap``
     - at most 256

The project's own checks cover what the sign-off command does not measure.
Each fails when it cannot run.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Scan shift simulation
     - a pattern shifted through any of the 9 chains of the final netlist
       does not come out intact
   * - Four-state reset simulation
     - a control output is unknown after reset
   * - Filter latency by phase
     - any phase takes other than the latency of the others
   * - Filter fanout
     - a filter flop drives more than 20 loads, counted through buffers and
       inverters
   * - Floorplan and scan targets
     - utilization lies outside 53% within half a point on the final layout,
       or keep-outs, pin edges, macro orientation, chains or routing layers
       differ from this page
   * - Return-path pin order
     - a return-path bit is out of the written order, or its south and north
       pins differ in x
   * - Pins against release 4.0
     - the size, a pin's direction, use or any of its rectangles, or an
       obstruction differs from the 4.0 abstract (the obstructions only on
       the final abstract)
   * - Clock tree
     - the mean insertion delay, the skew, a port register's distance from
       the register mean or an SRAM clock advance is outside Clock tree
       budget, a clock pin's slew is over a limit of the constraints, or a
       leaf drives registers on both sides of the lower memory row
   * - Spare cells
     - a spare cell was removed or resized, an input is not held as Spare
       cells gives, or an output drives anything but its chain or its
       group's flops; a used spare is connected otherwise than the list of
       used spares gives; a register lies more than 95 um from the nearest
       spare flop or gate group
   * - Base of the metal-only change (``make base``, which ``make signoff``
       runs before ``peq_eco``)
     - the base layout, laid out again in a folder of its own, differs from
       the 7.0 final DEF
   * - Patches of the metal-only change (``make DESIGN=peq_eco eco-source``)
     - a patch of ``eco/`` is missing or applies only with an offset or fuzz

The block is flat, so no timing across a hierarchy is needed.

Speed grade
~~~~~~~~~~~

Release 5.0 is signed off with ``clk`` at 6.51 ns, for the 614.4 MS/s
product (153.6 MHz, 6.5104 ns). Every other target is that of the 576 MS/s
grade: the port budgets in ns, the latencies in cycles, ``pclk`` at 25 ns
(40 MHz), the shift clocks at 40 ns (25 MHz), the 0.05 ns hold uncertainty,
and the 4.0 outline at 53% utilization within half a point. The goals that
scale with the clock are restated for it: power at most 46.9 mW, the energy
per cycle of the 44.0 mW goal at 6.94 ns (44.0 x 6.94 / 6.51), and cell
area at most 505,000 um2, what the fixed outline holds at 53.5% less the
SRAMs (1,473,714 x 0.535 - 283,400 um2).

A 6.51 ns sign-off covers the block at 6.94 ns as well, for these reasons:

- Setup. Every ``clk`` path, the crossing bounds that follow the period and
  the port budgets, which are in ns and unchanged, have 0.43 ns more room at
  6.94 ns. The clock tree and the parasitics do not depend on the period.
- Hold, DRC, LVS, antennas and every floorplan item do not depend on the
  period, so the 6.51 ns figures hold.
- Power and the static IR drop do depend on it. Dynamic power scales with the
  clock rate at the same activity per cycle, and the IR figure is computed at
  the signed-off power, so both are those of 6.51 ns and are lower at
  6.94 ns. The integration notes give the flow's power figure at 6.94 ns.

The software's times change with the clock. The interface gives them at both
rates.

Units
-----

Every unit is clocked by ``clk`` and reset by the synchronized core reset
(``core_rst_n``), except the APB half of the bridge. The coefficient k of a
packed bank sits in bits ``[8k+7:8k]`` (8-bit) or ``[16k+15:16k]`` (16-bit).
A "read cycle" is the cycle in which an address and enable are presented to a
memory wrapper. Its data is on the wrapper's ``rdata`` two cycles later.

``peq_fir #(TAPS)``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, core reset, scan enable for the clock gates
   * - ``in_data``, ``in_valid``
     - in
     - 40, 1
     - straight from the ports; F0 is inside the unit
   * - ``out_data``, ``out_valid``
     - out
     - 40, 1
     - the F5 registers, straight to the ports
   * - ``shadow_coef``
     - in
     - 8 x TAPS
     - the shadow bank, stable while ``coef_load`` is high
   * - ``coef_load``
     - in
     - 1
     - the active bank takes ``shadow_coef`` at the end of this cycle
   * - ``active_coef``
     - out
     - 8 x TAPS
     - the active bank of phase 0, as 8-bit values

``peq_passthrough``: ``clk``, ``rst_n``, ``in_data[95:0]``, ``in_valid``,
``out_data[95:0]``, ``out_valid``. Two register stages, no logic. Only the
valid bits are reset.

``peq_sram_256x48``: ``clk``, ``test_mode``, ``enable``, ``write``,
``addr[7:0]``, ``wdata[47:0]``, ``rdata[47:0]``. It wraps one
``RM_IHPSG13_1P_256x48_c2_bm_bist`` with ``A_DLY`` high, ``A_BM`` all ones and
the BIST inputs tied off, disabled while ``test_mode`` is high. ``rdata`` is
the macro output registered at the macro edge, so read data appears two
cycles after the read cycle.

``peq_sram_fb`` wraps the feedback memories with the same ports and
behaviour. Its file for ``peq`` (``peq_sram_fb_256x48.sv``) holds a
256x48 macro with 48-bit data, and its file for ``peq14``
(``peq_sram_fb_256x64.sv``) a 256x64 macro with 56-bit data, whose
``A_DIN[63:56]`` are tied to 0 and whose ``A_DOUT[63:56]`` are not read.
TX0 and TX1 use ``peq_sram_256x48`` in both.

``peq_clock_gate``: ``clk``, ``enable``, ``scan_en``, ``gated_clk``, around
``sg13g2_slgcp_1``.

``peq_sync #(WIDTH, RESET_VALUE)``: ``clk``, ``rst_n``, ``d``, ``q``. Two
stages, reset to ``RESET_VALUE``.

``peq_reset_sync``: ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``.
Asserts asynchronously, releases after two ``clk`` edges, and passes
``rst_n_in`` straight through while ``test_mode`` is high.

``peq_apb_bridge``: the APB ports, ``pclk``, ``apb_rst_n`` (synchronized
``presetn``), ``clk``, ``core_rst_n``, and on the core side:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``req_valid``
     - out
     - 1
     - one-cycle pulse in ``clk``: a transfer to execute
   * - ``req_write``, ``req_addr``, ``req_wdata``
     - out
     - 1, 12, 32
     - stable from ``req_valid`` until ``rsp_valid``
   * - ``rsp_valid``
     - in
     - 1
     - one-cycle pulse, one or more cycles after ``req_valid``
   * - ``rsp_rdata``, ``rsp_err``
     - in
     - 32, 1
     - valid with ``rsp_valid``

Only one transfer is outstanding at a time.

``peq_delay_est`` and ``peq_lms #(TAPS)`` share one read interface towards
the read pair:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rd_en``
     - out
     - 1
     - read the feedback memory at ``rd_fb_addr`` in this cycle
   * - ``rd_fb_addr``
     - out
     - 8
     - feedback word address
   * - ``rd_tx_en``
     - out
     - 1
     - read the transmit memory at ``rd_tx_addr``; when low, the engine takes
       the transmit word as zero
   * - ``rd_tx_addr``
     - out
     - 8
     - transmit word address
   * - ``rd_last``
     - out
     - 1
     - this cycle's read is the engine's last one; the pair is released in the
       next cycle
   * - ``fb_rdata``, ``tx_rdata``
     - in
     - 48, 48
     - the read pair's data, two cycles after the read cycle

``peq_delay_est`` also has ``clk``, ``rst_n``, ``scan_en``, ``start`` (a
one-cycle pulse, with the first read in the next cycle), ``busy`` (high from
``start`` to ``result_valid``), ``result_valid`` (a one-cycle pulse exactly 16
cycles after the ``rd_last`` cycle), ``result_lag[5:0]`` and
``result_peak[21:0]``.

``peq_lms #(TAPS)`` also has:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     -
   * - ``start``
     - in
     - 1
     - one-cycle pulse; the first read is in the next cycle. Allowed while
       the previous update drains and in its ``rd_last`` cycle, never earlier
       while it reads
   * - ``delay``, ``gain``, ``step``
     - in
     - 6, 2, 5
     - D, G and S, taken at ``start``
   * - ``reading``
     - out
     - 1
     - high from ``start`` to the ``rd_last`` cycle
   * - ``busy``
     - out
     - 1
     - high from ``start`` until the last ``shadow_valid`` of the updates
       in flight
   * - ``shadow_valid``
     - out
     - 1
     - one-cycle pulse exactly 32 cycles after ``rd_last``, and in the cycle
       after ``load_request``; ``shadow_coef`` holds the new bank from this
       cycle on
   * - ``shadow_coef``
     - out
     - 8 x TAPS
     - the shadow bank
   * - ``weights``
     - out
     - 16 x TAPS
     - w[k]
   * - ``w_write``, ``w_index``, ``w_data``
     - in
     - 1, 4, 16
     - software write of one w[k]; only while ``busy`` is low
   * - ``load_request``
     - in
     - 1
     - CMD.LOAD: the shadow bank takes the rounded w[k]; only while ``busy``
       is low

Derivative peq14
----------------

``peq14`` is the derivative for the chip's product with a 14-bit feedback
ADC at 614.4 MS/s. Four 14-bit feedback samples a clock are 56 bits, which no
longer fit a 256x48 word, so FB0 and FB1 are ``RM_IHPSG13_1P_256x64_c2_bm_bist``
(784.48 x 118.78 um) and TX0 and TX1 stay 256x48. Its top cell is
``peq14_top``, signed off as the level ``peq14`` at ``clk`` 6.51 ns, with
every other function, target and register-visible time of release 5.0.
``peq`` (12-bit feedback) stays in the tree and signs off as before.

One RTL serves both. The feedback width ``FB_BITS`` is a parameter (12 or
14). ``peq_top`` and ``peq14_top`` share one body and hold the same unit
instances under the same names, so the constraints, the crossings and the
layout scripts match both. The feedback memory wrapper ``peq_sram_fb`` has one
file for each macro, and each level's file list names its own, because the
simulator elaborates every generate branch and sign-off supplies a kit
macro's model only to a level that lists it.

Widths of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

Each width follows from the sample ranges as in release 5.0. The transmit
sample t stays 10 bits (-512 to 511) and the feedback sample f is 14 bits
(-8,192 to 8,191).

.. list-table::
   :header-rows: 1

   * - Item
     - ``peq``
     - ``peq14``
   * - Feedback port
     - ``fb_in_data[47:0]``, sample p in ``[12p+11:12p]``
     - ``fb_in_data[55:0]``, sample p in ``[14p+13:14p]``
   * - FB memory word
     - 256x48, four 12-bit samples
     - 256x64, four 14-bit samples in ``[55:0]``, ``[63:56]`` written 0
   * - Gain G, ``CTRL.GAIN``
     - 0 to 2 in ``[5:4]``, bit 6 reserved and ignored, 3 refused
     - 0 to 4 in ``[6:4]``, 5 to 7 refused
   * - Aligned transmit sample t << G
     - -2,048 to 2,044, 12 bits
     - -8,192 to 8,176, 14 bits
   * - Error e = (t << G) - f
     - -4,095 to 4,092, 13 bits
     - -16,383 to 16,368, 15 bits
   * - Product e t
     - 13 x 10 signed, 23 bits, within 4,095 x 512 of zero
     - 15 x 10 signed, 25 bits, within 16,383 x 512 = 8,388,096 of zero
   * - Gradient g[k], 1,024 products
     - 33 bits, within 2^31 of zero
     - 35 bits, within 2^33 of zero
   * - Coefficients w[k], c[k], step S
     - 16 and 8 bits, S from 0 to 31
     - unchanged
   * - Correlation R[L] and ``PEAK``
     - 22 bits, R[0] = +2^21 saturates to 2^21 - 1
     - 24 bits, R[0] = +2^23 saturates to 2^23 - 1
   * - ``MEM_HIGH`` after an FB word
     - bits 47:32
     - bits 55:32
   * - ``ID``
     - 0x5045_02TT in release 7.0, 0x5045_03TT in release 7.1
     - 0x5045_14TT

The gradient of 1,024 products of at most 8,388,096 stays within
8,589,410,304, below 2^33, and the rounding add of 2^(S-1), at most 2^30,
cannot overflow 35 bits. A correlation sum has at most 1,024 terms between
-8,191 and 8,192, so R lies in [-8,387,584, 8,388,608]. Only the upper end,
every feedback sample at -8,192 against negative transmit samples at lag 0,
leaves 24 bits, and it saturates to 8,388,607. Lag 0 then still wins, since no
other lag can pass 8,192 x 1,023 = 8,380,416.

The 256x64 macro's bit mask ``A_BM`` is tied to all ones and ``A_DLY`` to 1,
and its BIST pins are tied to 0, as on the 256x48 macros. The capture writes
bits 63:56 of every feedback word as 0, and no engine reads them.

Every register-visible time is that of release 5.0. A search reads for 2,048
cycles and writes its result 16 cycles after its last read, an update reads
256 cycles a tap and loads 32 cycles after its last read, the filter latency
is 5 cycles on every phase and the pass-through takes 2. Software written for
5.0 needs only the new ``CTRL.GAIN`` range, the wider ``PEAK`` and
``MEM_HIGH`` fields and the new ``ID``.

Step size at 14 bits
~~~~~~~~~~~~~~~~~~~~

The loop gain of Loop delay and step size is a = h x lambda x 2^-(S + 4),
where h is the gain from filter output to feedback sample in LSB. The 14-bit
ADC reads the same analog feedback four times larger, so h is four times
that of ``peq`` and the gain G that aligns t to f is two larger. The same
loop gain therefore needs S two larger. For a white transmit signal of
128 LSB rms and h = 2^G, choose S = G + 12 (a = 1/4) as before, which with G
two larger is S two larger.

Budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's limits stand in its own limits file. It has about 33,500
placed cells. Before the RTL freeze the die could be at most 1,693,000 um2
and the standard cells at most 546,000 um2: standard cells of about
525,000 um2 with 2% for the estimate, and SRAMs of 2 x 596.48 x 118.78 +
2 x 784.48 x 118.78 = 328,061 um2, needed 275 rows of 3,277 sites at 3:2 and
53%, a die of 1,692,180 um2. Since the freeze the limits hold the fixed
outline (see Outline and floorplan of peq14): the die at most 1,656,500 um2
(1576.32 x 1050.84 um = 1,656,460 um2, rounded up) and the standard cells at
most 527,900 um2, what the core of 1,599,981 um2 holds at 53.5% less the
SRAMs' 328,061 um2. Power may be
at most 50.0 mW on the workload at the typical corner at 6.51 ns: the 46.9 mW
of release 5.0, 1.8 mW for the 256x64 macros' 31% higher read and write
energy on about half of 5.0's 11.2 mW of SRAM power, and 1.3 mW for about 4%
more logic, register and clock power.

The 256x64 macro reads faster than the 256x48 at the slow corner
(clock-to-output 5.15 to 5.31 ns against 5.26 to 5.40 ns), with the same
address, enable and data setup and hold within 0.03 ns, so the SRAM advance
band of 0.50 to 0.60 ns and the 1.4 ns mean insertion of SRAM timing and
Clock tree budget hold for it. The memory read class stays bound by the TX
macros.

Outline and floorplan of peq14
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline of ``peq14`` is sized like release 1.0's, from the derivative's
own netlist, and fixed at its RTL freeze (commit 4440401). The floorplan
stage counts 465,506 um2 of standard cells with the scan flops swapped in. It
grows them by release 5.0's measured growth from floorplan to final layout
(448,799 to 499,987 um2, 11.4%) to 518,600 um2, and adds the SRAMs
(2 x 596.48 x 118.78 + 2 x 784.48 x 118.78 = 328,061 um2). At 53% that asks
for a core of 1,597,472 um2. In a 3:2 die with release 5.0's margins of 21
sites and 3 rows, in whole rows of 3.78 um and sites of 0.48 um, that is 272
rows of 3,242 sites.

.. list-table::
   :header-rows: 1

   * - Item
     - ``peq14``
     - Limit
   * - Core
     - 1556.16 x 1028.16 um (1,599,981 um2)
     -
   * - Die
     - 1576.32 x 1050.84 um, 1,656,460 um2, ratio 1.5001
     - at most 1,656,500 um2
   * - Planned standard cells
     - 518,600 um2, 52.9% with the SRAMs
     - at most 527,900 um2
   * - Final layout of the first pass
     - 516,142 um2, 52.8% (flow run 63)
     - 53% within 0.5 points
   * - Final layout of release 6.0
     - 521,468 um2, 53.1% (flow run 65)
     - 53% within 0.5 points

The 5.0 sandwich does not fit this outline (design review R61), so the four
memories stand in two rows on the core's north and south edges, TX west of
FB in each. The north row faces its pins south and the south row, mirrored,
faces them north, so every memory's pins face the engines between the rows.
The filter, the capture, the estimator, the LMS and the register file share
that channel of 746.8 um, and no memory row lies between the filter and the
LMS or the register file. The bridge stands in a band of 8 rows above the
north row under the APB and scan pins, and the pass-through runs in a
corridor east of both rows. The passages are 20.64 um at the west end of the
rows and 40 um between TX and FB. The record "Derivative floorplan" gives the
three arrangements that were priced and why this one was chosen. The power
grid is release 5.0's: TopMetal1 straps from north to south carry the supply
pins, and Metal5 straps over the memories reach their Metal4 supply pins.

Pins of peq14
~~~~~~~~~~~~~

``peq14`` keeps every interface on its release 5.0 edge and in the 5.0 order
along it, with 56 feedback pins instead of 48. The table lists the signal pins
of each edge in order, from south to north on the west and east edges and from
west to east on the south and north edges, with the layer of the edge. A range
runs through every bit in the order written. The supply pins are
``TopMetal1`` straps and are not listed.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Order
     - Pins
   * - West
     - Metal3
     - south to north
     - ``tx_in_data[0]`` to ``tx_in_data[39]``, ``tx_in_valid``, ``rst_n``,
       ``clk``, ``fb_in_data[0]`` to ``fb_in_data[55]``
   * - South
     - Metal2
     - west to east
     - ``rp_in_valid``, ``rp_in_data[0]`` to ``rp_in_data[95]``
   * - East
     - Metal3
     - south to north
     - ``tx_out_data[0]`` to ``tx_out_data[39]``, ``tx_out_valid``
   * - North
     - Metal2
     - west to east
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[8]``,
       ``scan_out[0]`` to ``scan_out[8]``, ``pclk``, ``presetn``, ``psel``,
       ``penable``, ``pwrite``, ``paddr[0]`` to ``paddr[11]``,
       ``pwdata[0]`` to ``pwdata[31]``, ``prdata[0]`` to ``prdata[31]``,
       ``pready``, ``pslverr``, ``rp_out_valid``, ``rp_out_data[0]`` to
       ``rp_out_data[95]``

The return path follows the pin-order file of ``peq14``, which equals that of
``peq``. Each ``rp_in`` pin lies at the x of the ``rp_out`` pin of the same
bit, at 0.96 um a bit, and the last bit is 4.8 um from the core's east edge.
The APB and scan pins are centred at 0.96 um over the passage between TX0 and
FB0, which stand in the memory row along the north edge. The feedback inputs
are centred on the channel between the rows but start no lower than two
pitches above ``clk``, and the transmit outputs are centred on the channel.

Because the derivative has no released abstract to compare with, its pins are
held to this table. ``make DESIGN=peq14 check-pins`` reads the table and the
final abstract, and fails unless every pin of the table is on its edge and
layer and in the table's order, every ``rp_in`` pin lies at the place of its
``rp_out`` pin, and no signal pin is missing or extra. A table row that cannot
be read, a missing section and a missing abstract fail it too. ``make
DESIGN=peq14 check-pins-floorplan`` runs the same check on the abstract of the
floorplan stage, and ``make DESIGN=peq14 check-pins-fault`` runs it on copies
of that abstract with two feedback pins swapped and with ``rp_out_data[7]``
moved to the east edge, and passes only if it fails on both. The floorplan
stage of the ``edge_rows`` arrangement and the final abstract built from it
pass with 437 signal pins (99 west, 97 south, 41 east and 200 north).

Port loading
~~~~~~~~~~~~

This rule holds for ``peq14`` from release 6.0 and for ``peq`` from release
7.0. Every signal input drives exactly one cell, and that cell stands at the
pin. Every signal output is driven by one cell at its pin that drives nothing
else. Each clock port drives one buffer at its pin, which drives the root of
its tree and, for ``clk``, the memory branch. A pin's load is then a cell's
input and a short wire, which the chip team can size its drivers against, and
no later layout of the block can move it.

The capacitance is the pin's in both Liberty models, the cell's input and the
wire from the pin to it: at most 0.010 pF on a signal pin and 0.025 pF on a
clock pin. The unread inputs ``paddr[1:0]`` and ``pwdata[31:24]`` drive no
cell, and their pins carry only their own shapes. A cell at the pin stands on
the free site nearest it, at most 35 um from the middle of the pin to the
middle of the cell in x and y together, and the cell and the net between it
and the pin are held against every later change of the layout. The clock pins
carry the larger input of ``sg13g2_buf_16`` (15.9 fF at the slow corner),
because each drives a whole tree. The cell of each pin is given by a table for
each design below, a port's own row before its bus's, and its bus's before its
direction's.

``make check-pin-loads`` reads the design's table and every pin of both
committed Liberty models, and fails unless every pin is within its row's
limit. ``make report-port-cells`` finds the cell of every port on the final
layout and fails on a cell that is not the table's, stands over 35 um from its
pin, or shares its pin net. Both run in each design's ``make signoff``.
``make check-pin-loads-fault`` runs the load check on release 5.0's models of
``peq``, read from release 5.0's commit, on which it must fail.

Port cells of peq14
^^^^^^^^^^^^^^^^^^^

The input cells drive the wires into the engines, up to about 1,000 um, and
are the strongest buffers whose input keeps the pin within its limit
(``sg13g2_buf_4``, 3.5 fF; ``sg13g2_buf_8`` takes 8.0 fF). One size serves
every pin.

.. list-table::
   :header-rows: 1

   * - Pins
     - Cell at the pin
     - Capacitance at most (pF)
   * - every signal input
     - ``sg13g2_buf_4``
     - 0.010
   * - every signal output
     - ``sg13g2_buf_4``
     - 0.010
   * - ``clk``
     - ``sg13g2_buf_16``
     - 0.025
   * - ``pclk``
     - ``sg13g2_buf_16``
     - 0.025

Port cells of peq
^^^^^^^^^^^^^^^^^

``peq`` has 5,013 um2 left under its cell-area goal, so each group's cell is
chosen from the wire that it drives and the group's budget. The inputs that
drive wires of up to about 1,000 um into the engines take the strongest buffer
within the limit. The return-path pins take the smallest buffer: their stage
registers stay in their fenced strips at the corridor's ends, 97 to a stage in
about 17 rows, so most stand beyond 35 um of their pins, and every stage-2
register also drives a scan input, so no register can be a pin's cell. The
other pins, APB, scan outputs, test ports, resets and the transmit outputs,
take ``sg13g2_buf_2``, which drives the outputs' 0.020 pF of the constraints.

.. list-table::
   :header-rows: 1

   * - Pins
     - Cell at the pin
     - Capacitance at most (pF)
   * - ``tx_in_data``, ``tx_in_valid``, ``fb_in_data``, ``scan_in``
     - ``sg13g2_buf_4``
     - 0.010
   * - ``rp_in_data``, ``rp_in_valid``, ``rp_out_data``, ``rp_out_valid``
     - ``sg13g2_buf_1``
     - 0.010
   * - every other signal input
     - ``sg13g2_buf_2``
     - 0.010
   * - every other signal output
     - ``sg13g2_buf_2``
     - 0.010
   * - ``clk``
     - ``sg13g2_buf_16``
     - 0.025
   * - ``pclk``
     - ``sg13g2_buf_16``
     - 0.025

The transmit inputs, ``rst_n`` and ``clk`` stand on the west edge beside the
lower memory row, where the west passage carries a placement blockage and no
site lies within reach of the pins. A column 12 um wide along the core's west
edge is opened in that blockage for the pin cells and the ``clk`` root alone,
and its free sites are blocked again once they stand, so the passage keeps its
tracks for the wires that pass. The abstract is unchanged, since its
obstructions cover the whole block on every layer.
