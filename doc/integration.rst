Hanoi-PEQ integration
=====================

Hanoi-PEQ is a flat hard macro (``peq_top``) on IHP SG13G2 that
pre-equalizes the transmit stream of one sub-band path for its DAC and adapts
itself from that path's feedback ADC. The chip places four instances, one for
each sub-band path. Every instance has its own ports and nothing in common
with the others, so the four can take their clocks and resets from common
sources or from separate ones. Each instance also carries the return-path bus
across its die area through two register stages. Tie ``rp_in_data`` and
``rp_in_valid`` low on an instance whose pass-through is not used. The
behaviour at the ports and the register map are given in the Hanoi-PEQ
interface.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 1,513.92 x 1,009.26 um (1,527,939 um2), origin at the lower-left corner
   * - Core
     - 1,493.76 x 986.58 um at (10.08, 11.34) um, 261 rows of 3,112 sites
   * - Routing inside the block
     - Metal1 to Metal5 for signals, TopMetal1 for the supply straps
   * - Free for the chip
     - TopMetal2 over the whole block

Release 7.0 is a drop-in replacement for release 5.0: the same RTL and
function, laid out again so that a cell stands at every pin (see Port loading
of peq). Its abstract has the outline, every signal and supply pin shape and
the obstructions of the 5.0 abstract, rectangle for rectangle and line for line
but for the antenna figures (``make check-pins`` and ``make check-views``
against commit c250a04), so nothing in your floorplan changes. What changes is
the Liberty models, whose pins now load your drivers with at most 0.010 pF
(``clk`` and ``pclk`` 0.021 pF), the clock insertion figures, the SDC and the
antenna figures. Size your drivers against the new pin loads, rebalance the
``clk`` pin (see Clocks and resets), and run the chip's timing, DRC, LVS and
antenna checks again on the new views and GDS.

Release 5.0, the 614.4 MS/s grade, is a drop-in replacement for release 4.0.
Its abstract has the outline, every signal and supply pin shape and the
obstructions of the 4.0 abstract, rectangle for rectangle (``make check-pins``
against commit 9baa3e6), so you can place it where 4.0 stands. What is new is
its Liberty models, its SDC and the antenna figures on its pins (see Antenna
rules). Every mask is new, so the chip's DRC, LVS and antenna checks must run
again on the merged layout. Release 5.0 also serves at 144 MHz (see Clocks and
resets).

Release 4.0 is 28.32 um narrower and 18.90 um lower than releases 1.0 to
3.0, so it is not a drop-in replacement for them: place it from the new LEF.
The four copies of the chip give up 0.231 mm2 between them.

The views are drawn in R0, with the SRAMs in the north-west. You can place an
instance in R0, MX, MY or R180. A rotation by 90 degrees turns the TopMetal1
supply straps east to west, and your TopMetal2 straps over that instance must
then run north to south.

Pins
----

Signal pins sit on the die edge. Pins on the west and east edges are Metal3
shapes of 0.72 x 0.20 um, and pins on the north and south edges are Metal2
shapes of 0.20 x 0.72 um. Their exact places are in the LEF. Releases 4.0 and
5.0 have the same pins in the same places. Release 4.0 kept every pin's name,
edge, layer, width and order along its edge of release 3.0, and moved them
all to the new outline. The spans below are those of 4.0 and 5.0, with 3.0's
in brackets.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um)
     - Pitch (um)
   * - West
     - ``tx_in_data[39:0]``, ``tx_in_valid``
     - y 391.44 to 492.24 (400.68 to 501.48)
     - 2.52
   * - West
     - ``rst_n``, ``clk``
     - y 502.32 and 504.84 (511.56 and 514.08)
     - 2.52
   * - West
     - ``fb_in_data[47:0]``
     - y 640.92 to 759.36 (661.50 to 779.94)
     - 2.52
   * - East
     - ``tx_out_data[39:0]``, ``tx_out_valid``
     - y 152.46 to 253.26 (163.80 to 264.60)
     - 2.52
   * - South
     - ``rp_in_valid``, ``rp_in_data[95:0]``
     - x 1,406.88 to 1,499.04 (1,435.20 to 1,527.36)
     - 0.96
   * - North
     - ``rp_out_valid``, ``rp_out_data[95:0]``
     - x 1,406.88 to 1,499.04 (1,435.20 to 1,527.36)
     - 0.96
   * - North
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``,
       ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``,
       ``pslverr``
     - x 1,300.32 to 1,398.24 (1,303.20 to 1,401.12)
     - 0.96

The return-path pins follow the return path's own bit order, and each bit has
the same x on the south and north edges, so you can route the bus straight
through the block on Metal2. The order is delivered as the pin-order file.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Requirement
   * - ``clk``
     - core clock, the sample clock divided by four
     - 153.6 MHz (6.51 ns) at 614.4 MS/s, or 144 MHz (6.94 ns) at 576 MS/s,
       driven like ``sg13g2_buf_8``
   * - ``pclk``
     - APB clock, asynchronous to ``clk``
     - 40 MHz (25 ns), driven like ``sg13g2_buf_8``
   * - ``rst_n``
     - core reset, active low
     - asserted asynchronously, held low for at least 200 ns
   * - ``presetn``
     - APB reset, active low
     - asserted asynchronously, held low for at least 200 ns

Release 5.0 is signed off with ``clk`` at 6.51 ns. You can run it at
144 MHz as well, as on a 576 MS/s product: every setup check then has 0.43 ns
more room, the port budgets are in ns and stay as they are, and hold, the
clock tree and the physical checks do not depend on the period. In the
delivered SDCs, set the ``clk`` period of ``func`` and the crossing bounds
between ``clk`` and ``pclk`` of both modes to 6.94 ns and the two scan port
bounds of ``func`` to 3.47 ns, which
is what the block's own constraints give from one period figure, and time the
chip with the same Liberty models. The power at 144 MHz is lower (see Power).

Both resets are released synchronously inside the block, so you may release
them at any time. The 200 ns minimum is 8 ``pclk`` periods, and it covers the
longest chain of synchronizers and handshake that a reset must clear, with one
period of margin. Either reset can be asserted alone. A core reset alone
completes an APB transfer in flight with ``pslverr``, unless its acknowledge
rose before ``rst_n`` fell, when it can also complete normally (Hanoi-PEQ
interface, Resets). An APB reset alone leaves the core running. ``pclk`` may
stop while no transfer is in flight.

The Liberty models carry the clock insertion delay of each tree as its
clock-tree path arcs. The figures below are the rising edge at the smallest
input slew of the tables. The minimum on ``clk`` is that of the SRAM clock pins, which the block
clocks early on purpose, and the maximum is that of the registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, minimum
     - Slow, maximum
     - Fast, minimum
     - Fast, maximum
   * - ``clk``, release 7.0
     - 0.66 ns
     - 1.34 ns
     - 0.30 ns
     - 0.64 ns
   * - ``clk``, release 5.0
     - 0.63 ns
     - 1.26 ns
     - 0.26 ns
     - 0.58 ns
   * - ``clk``, release 4.0
     - 0.65 ns
     - 1.32 ns
     - 0.28 ns
     - 0.58 ns
   * - ``pclk``, release 7.0
     - 0.36 ns
     - 0.37 ns
     - 0.16 ns
     - 0.17 ns
   * - ``pclk``, release 5.0
     - 0.37 ns
     - 0.39 ns
     - 0.17 ns
     - 0.18 ns

Balance the ``clk`` pin of each instance as a sink with the maximum figure,
so that the block's registers are clocked together with the chip's. In
release 7.0 the tree's root stands at the ``clk`` pin and drives the trunk to
the tree. Its registers spread over 0.16 ns at slow and 0.12 ns at fast
around their mean of 1.27 ns and 0.58 ns, with the SRAMs 0.570 to 0.577 ns
ahead at slow and 0.264 to 0.269 ns at fast (``make check-clocks`` on flow
run 68). Its maximum at slow is 0.07 ns later than 5.0's, though its mean is
0.05 ns earlier, so a chip that balanced its clock on the 5.0 figure clocks
7.0's latest registers 0.07 ns late at slow: rebalance the ``clk`` pin on the
7.0 figure. Release 5.0's registers spread over 0.15 ns at slow and 0.09 ns
at fast around their mean of 1.32 ns and 0.57 ns (``make check-clocks`` on
flow run 59).
Release 5.0's ``clk`` insertion at slow is 0.06 ns shorter than 4.0's at the
maximum and 0.03 ns at the minimum; the fast figures differ by 0.02 ns or
less. A chip that balanced its clock on the 4.0 figure clocks the 5.0
registers 0.06 ns early at slow, so rebalance the ``clk`` pin when you move
from 4.0 to 5.0, or keep that 0.06 ns against your own port timing. The
``pclk`` figures are unchanged. Release 3.0 had 0.58 and 1.22 ns at slow and
0.26 and 0.56 ns at fast on ``clk``.

Port timing
-----------

Every data port is timed to ``clk`` at the block boundary, so the chip hands
the transmit, feedback and return-path words over in the ``clk`` domain. The
budget is the part of the clock period that the chip may use outside the
block. It is counted from the mean clock arrival at the block's registers,
so it holds once you balance the ``clk`` pin as above. The block is timed
with every port except the clocks driven like ``sg13g2_buf_2`` and loaded with
20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget outside in ``func`` (ns)
     - Left inside at 6.51 ns (at 6.94 ns)
   * - ``tx_in_data``, ``tx_in_valid``
     - in
     - 2.8
     - 3.50 (3.93)
   * - ``fb_in_data``
     - in
     - 3.1
     - 3.20 (3.63)
   * - ``tx_out_data``, ``tx_out_valid``
     - out
     - 3.5
     - 2.80 (3.23)
   * - ``rp_in_data``, ``rp_in_valid``
     - in
     - 3.5
     - 2.80 (3.23)
   * - ``rp_out_data``, ``rp_out_valid``
     - out
     - 3.5
     - 2.80 (3.23)
   * - APB ports
     - in and out
     - 10 of 25
     - 14.4

The inside figure is the period less the budget and the setup uncertainty
(0.21 ns on ``clk``, 0.6 ns on ``pclk``). The budgets are in ns and are the
same for both grades, so the chip keeps its own side of each port as it was. Every data input is registered at
the port, and every output comes straight from a register. The minimum input
delay is 0 on every port. In ``shift`` every port has 10 ns of its 40 ns
period outside the block.

The block was signed off with an on-chip variation derate of 5% on cell and
net delays (0.95 early, 1.05 late) and with clock uncertainty of 0.21 ns for
setup and 0.05 ns for hold on ``clk``, and 0.6 ns and 0.05 ns on ``pclk``.
The Liberty models hold neither. Their arcs are the nominal delays of each
corner over the extracted wires (slow with 12% more wire capacitance, fast
with 12% less), and the port budgets above already leave the block's
uncertainty inside it. Apply your own derate and uncertainty to the block as
to any cell, and at least the block's 5%, because the chip's derate then acts
on the model's delay arcs as the block's acted on its paths. It does not act
on the setup and hold arcs, which lose the 5% of the block's own tree. Leave
that margin at the port registers, about 0.06 ns at slow. ``make
check-views`` compares the models' clock-to-output on ``tx_out_data`` and
``rp_out_data`` with flat timing of the final layout, both read with the
block's 5% derate, and fails beyond 5%. For release 2.1 they agree within
+1.3% at slow and +1.8% at fast (sign-off run 16's ``make signoff``).

The Liberty models give each input pin the whole capacitance of its net
inside the block, wire included, and their setup and hold arcs count that
wire's delay from the pin once more. Your timer charges your driver with that
capacitance as if the wire had no resistance, so the driver comes out slower
than in flat timing of the block. This matters where the wire from the pin to
its input buffer is long, on ``fb_in_data`` (up to 0.385 pF) and on some
``tx_in_data`` pins (up to 0.314 pF). On ``fb_in_data[7]`` at the slow corner
an ``sg13g2_buf_2`` takes 0.774 ns into the model's 0.335 pF and 0.380 ns
into the real wire, whose own 0.645 ns is already part of the model's setup
arc of 0.974 ns, so the model reads setup at +0.148 ns and flat timing at
+0.400 ns. At such pins the models are pessimistic for setup, by up to
0.29 ns at slow and 0.10 ns at fast, and optimistic for hold, by up to
0.22 ns at slow and 0.07 ns at fast. Every input where the models read hold
more than 0.02 ns better than flat timing keeps at least 0.76 ns of hold at
slow and 0.38 ns at fast in flat timing. The return-path inputs, whose hold
is smallest (about 0.06 ns at fast), have short wires, and there the models
read hold 0.011 to 0.015 ns worse than flat timing. A Liberty pin cannot carry
the wire's resistance, so the models are left as they are (release 5.0, flow
run 59 views against sign-off run 22's wires).

Release 5.0 has these pins and loads, measured in its committed
models at slow (fast): ``tx_in_data`` and ``tx_in_valid`` 0.023 to 0.314 pF
(0.024 to 0.247), ``fb_in_data`` 0.058 to 0.385 pF (0.046 to 0.303),
``rp_in`` 0.022 to 0.057 pF, the APB inputs 0.040 to 0.081 pF, ``scan_in``
0.004 to 0.124 pF, the outputs 0.003 to 0.124 pF, ``clk`` 0.139 pF and
``pclk`` 0.036 pF. Release 7.0 of ``peq_top`` and ``peq14_top`` carry the
port loading rule of the specification instead, with a cell at every pin and
no signal pin over 0.010 pF (see Port loading of peq, and Derivative peq14),
so their models agree with flat timing: ``make check-views`` judges every
input's setup and hold against flat timing and fails beyond 0.030 ns, and
release 7.0 differs by at most 0.001 ns in every input group at both corners
(flow run 68).

The filter output ``tx_out_data`` follows ``tx_in_data`` by exactly 5 cycles
on all four phases, and ``rp_out_data`` follows ``rp_in_data`` by exactly 2
cycles.

Port loading of peq
-------------------

From release 7.0 every signal input of ``peq_top`` drives one cell at its pin,
every signal output is driven by one cell at its pin that drives nothing else,
and each clock pin drives the root of its tree at the pin (Hanoi-PEQ
specification, Port loading). The cell and the net between it and the pin are
held against every later change, so these loads stay as they are in later
layouts. The cell depends on the group: ``sg13g2_buf_4`` on the inputs that
drive long wires into the engines, ``sg13g2_buf_1`` on the return path, whose
registers stand in their strips at the corridor's ends, ``sg13g2_buf_2`` on
the other pins and ``sg13g2_buf_16`` at ``clk`` and ``pclk``. The ten unread
inputs (``paddr[1:0]``, ``pwdata[31:24]``) drive no cell.

Pin capacitance in the committed Liberty models, in pF at slow (fast), and the
largest distance from a pin's middle to its cell's, in um (``make
check-pin-loads`` and ``make report-port-cells`` on flow run 68, against
release 5.0's models and rebuilt layout):

.. list-table::
   :header-rows: 1

   * - Pins
     - Cell
     - Release 7.0
     - Release 5.0
     - Distance 7.0 (5.0)
   * - ``tx_in_data``, ``tx_in_valid``
     - ``sg13g2_buf_4``
     - 0.0051 to 0.0061 (0.0052 to 0.0061)
     - 0.023 to 0.314 (0.024 to 0.247)
     - 16.9 (1,399.0)
   * - ``fb_in_data``
     - ``sg13g2_buf_4``
     - 0.0050 to 0.0061 (0.0052 to 0.0060)
     - 0.058 to 0.385 (0.046 to 0.303)
     - 16.9 (1,515.5)
   * - ``scan_in``
     - ``sg13g2_buf_4``
     - 0.0061 to 0.0082 (0.0060 to 0.0077)
     - 0.004 to 0.124 (0.004 to 0.099)
     - 22.4 (699.0)
   * - ``rp_in_data``, ``rp_in_valid``
     - ``sg13g2_buf_1``
     - 0.0037 to 0.0065 (0.0037 to 0.0059)
     - 0.022 to 0.057 (0.018 to 0.045)
     - 19.5 (190.3)
   * - APB inputs that are read
     - ``sg13g2_buf_2``
     - 0.0052 to 0.0073 (0.0049 to 0.0067)
     - 0.040 to 0.081 (0.032 to 0.065)
     - 24.4 (355.2)
   * - ``rst_n``, ``presetn``, ``scan_en``, ``test_mode``
     - ``sg13g2_buf_2``
     - 0.0038 to 0.0061 (0.0039 to 0.0057)
     - 0.005 to 0.076 (0.005 to 0.060)
     - 16.9 (173.2)
   * - ``tx_out_data``, ``tx_out_valid``
     - ``sg13g2_buf_2``
     - 0.0013 to 0.0018 (0.0010 to 0.0014)
     - 0.003 to 0.026 (0.002 to 0.020)
     - 14.0 (143.3)
   * - ``rp_out_data``, ``rp_out_valid``
     - ``sg13g2_buf_1``
     - 0.0016 to 0.0038 (0.0013 to 0.0030)
     - 0.024 to 0.074 (0.019 to 0.058)
     - 19.5 (184.0)
   * - APB outputs, ``scan_out``
     - ``sg13g2_buf_2``
     - 0.0015 to 0.0055 (0.0012 to 0.0043)
     - 0.010 to 0.124 (0.008 to 0.098)
     - 26.9 (500.5)
   * - ``clk``
     - ``sg13g2_buf_16``
     - 0.0184 (0.0204)
     - 0.139 (0.118)
     - 15.9 (866.8)
   * - ``pclk``
     - ``sg13g2_buf_16``
     - 0.0186 (0.0205)
     - 0.036 (0.034)
     - 13.1 (158.3)

A chip that takes 7.0 in place of 5.0 changes nothing in its floorplan: the
abstract is 5.0's but for the antenna figures. It resizes the drivers of the
block's inputs for loads up to 60 times smaller than before, times the block
with the 7.0 models, whose input arcs now carry the long wires inside the
block, and rebalances ``clk`` on the 7.0 figure. The port budgets and the SDC
are unchanged in form. On the final layout every input group keeps its setup
budget with at least +0.649 ns at slow and its hold with at least +0.102 ns at
fast (``make report-port-timing`` on flow run 68; 5.0: +0.364 and +0.059 ns).
The block's own buffers now switch the input wires that your drivers switched,
about 17 pF on ``tx_in_data`` and ``fb_in_data``, which the block's power
includes (see Power).

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``rst_n``, ``presetn``
     - Clocks
   * - ``func``
     - 0
     - 0
     - free
     - ``clk`` 6.51 ns, ``pclk`` 25 ns
   * - ``shift``
     - 1
     - 1
     - held high
     - both 40 ns (25 MHz)

Hold ``scan_en`` and ``test_mode`` low in functional operation. The block is
full scan with 9 chains. Each chain is in one clock domain, enters on
``scan_in[N]`` and leaves on ``scan_out[N]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0, 1, 2, 3, 5, 6, 7
     - ``clk``
     - 413 flops each
   * - 4
     - ``clk``
     - 412 flops in release 7.0, 413 in release 7.1
   * - 8
     - ``pclk``
     - 78 flops

Releases 4.0 and 5.0 stitch the chains afresh, each with the same 3,381
flops as 3.0 in chains of the same lengths. Release 3.0 added four flops to 2.2's, the
read-register gates' enable flags, and made the clip flag an ordinary
register of the core. The spare flops are not on the chains (see
Spare cells and metal-only changes).

While ``test_mode`` is high the reset synchronizers pass ``rst_n`` and
``presetn`` straight through to every flop, and the SRAMs are disabled. A flop
held in reset cannot shift, so keep both resets high for the whole of shift
and assert them only with the clocks stopped. The ``shift`` constraints hold
them inactive, and the reset paths through the test bypass are not timed.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V, and the SRAMs'
array supply is joined to ``VDD`` inside it. The supply pins are TopMetal1
straps 6 um wide that run north to south over the whole core, ``VDD`` and
``VSS`` alternating, each net at a pitch of 40 um. Join them from TopMetal2
straps that run east to west, at a pitch of 100 um or less for each net, with
a full TopVia2 array wherever your strap of a net crosses a block strap of the
same net.

The workload of the testbench, continuous adaptation with the filter taking
a word every clock, draws the following at the typical corner. The figures
at 6.51 ns and 6.94 ns come from ``make report-power-timer POWER_PERIOD=...``
on each design's final layout: the workload runs on the final netlist at that
period, and OpenROAD's timer, the tool of sign-off's power check, reads every
net's own activity with the wires that the layout tool extracts. Sign-off
judges only 6.51 ns.

.. list-table::
   :header-rows: 1

   * - Design
     - 6.51 ns, timer
     - 6.94 ns, timer
     - 6.51 ns, sign-off
     - Layout
   * - ``peq_top`` release 7.0
     - 46.14 mW
     - 43.29 mW
     - 46.07 mW (sign-off run 32)
     - flow run 68
   * - ``peq14_top`` release 6.0
     - 47.45 mW
     - 44.52 mW
     - 47.39 mW (sign-off run 28)
     - final DEF 26148d4a
   * - ``peq_top`` release 5.0
     - 45.83 mW
     - 43.01 mW
     - 45.79 mW (sign-off run 22)
     - final DEF 8669934d

Release 7.0 draws 0.28 mW more than 5.0 at 6.51 ns, since its own cells now
switch the input wires that the chip's drivers switched (about 17 pF on
``tx_in_data`` and ``fb_in_data``). The timer reads its wires from the layout
tool's extraction and sign-off from its own, and the two agree within
0.07 mW. Release 5.0 drew 45.8 mW at 6.51 ns (sign-off
run 22): 11.2 mW in the SRAMs, 20.3 mW in the registers, 5.4 mW in the clock
network and 8.9 mW in the logic and the cells added by layout. The spare
cells draw only their leakage. By unit the filter takes 12.5 mW and the LMS
8.0 mW (runs record "Release 5.0"). At 144 MHz (6.94 ns) the block draws less, since the same work takes longer.
Sign-off judges only 6.51 ns. ``make report-power-flow`` runs the workload on
the final netlist and gives every net its own activity, so no activity is
guessed. Read with the layout tool it gives 40.8 mW at 6.51 ns and 38.3 mW
at 6.94 ns (flow run 59 with sign-off run 22's wires). The layout tool counts
5.2 mW less register power than sign-off's timer, because sign-off's timer
adds each flop's unconditional clock-pin table to the table of the state the
flop holds, while the layout tool takes it only where no state applies.
Switching power and leakage agree exactly. The same activity read by
sign-off's timer with sign-off's libraries and wires gives sign-off's
45.79 mW at 6.51 ns in every group, and 42.97 mW at 6.94 ns: 10.5 mW in the
SRAMs, 19.0 mW in the registers, 5.1 mW in the clock network and 8.3 mW in
the logic. That 6.94 ns figure came from one session of sign-off's timer on
sign-off run 22's database with the flow's activity at 6.94 ns; ``make
report-power-timer`` now gives such figures from the final layout. Use
44 mW at 144 MHz for release 7.0 in your own budget (43 mW for 5.0), against
43.2 mW signed off for release 4.0.

The block's static IR drop is 0.077% on ``VDD`` and 0.054% on ``VSS``
(sign-off run 22, at the workload's power at 6.51 ns). The analysis holds every TopMetal1
strap at the ideal supply along its whole length, so it covers only the
block's grid below its pins, and it stands for a TopMetal2 grid at that
pitch. A block strap carries about 1 mA, so with a TopMetal2 strap crossing
it every 100 um the drop along it stays under 0.01 mV, and even a strap fed
from one end only would add 1.7 mV (0.14%). Of the specification's 3% on each rail, the
block takes 0.5%, which leaves 2.5% for the chip's grid from the bumps down to
the TopMetal1 pins.

Decoupling
~~~~~~~~~~

The block fills its empty row space with the kit's decoupling cells, 44,914
``sg13g2_decap_8`` and 3,409 ``sg13g2_decap_4``, which hold 1.65 nF between
``VDD`` and ``VSS`` at 1.2 V (``make report-decap`` on flow run 59, typical
models at 25 C). The workload switches about 248 pF a clock (45.8 mW at
1.2 V and 153.6 MHz), so the block's own decoupling is about 6.7 times its
switched charge, against eight times in release 4.0 at 144 MHz (1.66 nF).
It is spread evenly under the grid and cannot be moved or
added to. Put the chip's own decoupling on the supply between the bumps and
the block's TopMetal1 pins, sized by your own supply-noise analysis of the
four instances and the package.

Physical checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - What ran
     - What the chip must do
   * - DRC
     - the kit's main and extra rules on the block's GDS, 0 markers
     - run density with the chip's fill, since the block has no metal fill
   * - Density
     - not run
     - fill Metal1 to TopMetal2 and Activ and GatPoly over the block to the
       kit's density rules
   * - SRAMs
     - black boxes in DRC and LVS, with their pins and the spacing to their
       metal checked
     - nothing more, the macros are the kit's own
   * - LVS
     - every pin of every instance against the final netlist, 10 of 10
     - check the chip's connections to the block's pins
   * - Antennas
     - sign-off's antenna check on every net, 0 violations
     - run the chip's antenna check again on the nets into the block's pins,
       with the antenna figures of the 7.0 abstract (see Antenna rules)

Antenna rules
~~~~~~~~~~~~~

The LEF abstract carries antenna figures on its signal pins, so that the
chip's router and antenna check can count the block's share of each net that
crosses its edge. Each input pin has its gate area (``ANTENNAGATEAREA``,
249 pins) and each output its diffusion area (``ANTENNADIFFAREA``, 215 pins),
the metal and cut areas of the block's own wire from the pin to its first cell
by layer (``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALMETALSIDEAREA``,
``ANTENNAPARTIALCUTAREA``), and the ratios that the block's wire already uses
up (``ANTENNAMODEL``, ``ANTENNAMAXAREACAR``, ``ANTENNAMAXSIDEAREACAR``,
``ANTENNAMAXCUTCAR``). Release 4.0's abstract carries the same keywords. The
figures of 5.0 come from its own port buffers and wires and differ from 4.0's
on every signal pin, though the pin shapes do not. The largest
``ANTENNAMAXAREACAR`` is 1,455.5 on ``tx_in_data[33]`` (Metal5), against
1,514.8 on ``tx_in_data[9]`` in 4.0. ``make check-pins`` writes every figure
of both abstracts side by side into ``build/flow/reports/antenna_pins.tsv``.
Run your antenna check again with the 5.0 abstract, since a chip net that
passed against the 4.0 figures can fail against the new ones.

In release 7.0 every signal pin reaches its cell within 35 um, so the block's
share of each net is small: the largest ``ANTENNAMAXAREACAR`` is 24.1 on
``pwdata[9]`` (Metal2), and by group at most 12.0 on ``tx_in_data`` and
``fb_in_data`` (5.0: 1,455.5 and 853.2), 22.7 on ``rp_in_data`` (180.5) and
15.3 on the scan and test inputs (195.7) (``make check-views`` on flow run
68). The ten unread inputs carry no antenna figure, since they reach no
cell. The inputs carry ``ANTENNAGATEAREA`` and the outputs
``ANTENNADIFFAREA`` as before. Run your antenna check again with the 7.0
abstract.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into
``build/flow/views`` and ``build/flow``. The small text views are also
committed in ``views/``, each with a first line that says so, and sign-off
compares them with a rebuild. ``make check-views`` reads every view back as
an integrator would. Releases 1.1 (commit 5a6b8cd), 2.0 (commit d85e08e),
2.1, 2.2 and 3.0 are drop-in replacements for release 1.0 (commit 9b574a4),
with the outline and every pin's name, direction, layer and shape equal to
those of 1.0. Release 4.0 is not: its outline is smaller and every pin has
moved, though every pin's name, direction, edge, layer and width and the
order along each edge are those of 3.0 (commit a5e0b95). Release 5.0 is a
drop-in replacement for 4.0 (commit 9baa3e6): ``make check-pins`` finds the
size, every pin's rectangles, signal and supply, and the obstructions equal.
Its Liberty arcs, the clock insertion delay above, the SDC and the antenna
figures differ, so rerun your timing and antenna checks on the new views.
Release 7.0 is in the same way a drop-in replacement for 5.0 (commit
c250a04): ``make check-pins`` finds every rectangle and obstruction equal, and
``make check-views`` finds the abstract equal line for line but for the
antenna figures.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``build/flow/6_final.gds``
     - the full layout, with the four SRAM macros merged
   * - LEF
     - ``views/peq_top.lef``
     - the abstract, with the size, the signal pins, the TopMetal1 supply
       pins and obstructions on Metal1 to TopMetal1
   * - Liberty, slow
     - ``views/peq_top_slow.lib``
     - timing at 1.08 V and 125 C
   * - Liberty, fast
     - ``views/peq_top_fast.lib``
     - timing at 1.32 V and -40 C, with the SRAMs at their -55 C model
   * - Netlist
     - ``build/flow/views/peq_top.v``
     - the final Verilog netlist, with scan and without fill
   * - SPEF
     - ``build/flow/views/peq_top_slow.spef``, ``..._fast.spef``
     - parasitics of the final layout at each corner
   * - SDC
     - ``views/peq_top_func.sdc``, ``views/peq_top_shift.sdc``
     - the constraints of each mode as the block was signed off
   * - Pin order
     - ``views/pin_order.cfg``
     - the return-path bit order on the south and north edges
   * - Spare list
     - ``views/peq_top_spares.txt``
     - every spare cell with its group, region, place and orientation

The Liberty models serve both modes. A shift-mode model was written and
compared with the functional one: the scan and data port arcs agree within
1.5%, and the hold arcs are equal, so no separate model is delivered.

Spare cells and metal-only changes
----------------------------------

The layout holds 47 spare groups, 669 cells, for fixes made in metal alone,
placed among the registers (Hanoi-PEQ specification, Spare cells). No spare
is used in release 7.0. ``views/peq_top_spares.txt`` lists every spare with
its group, region, place and orientation, and ``views/peq_top_eco.tsv``, the
list of used spares, names none. ``make report-spares`` writes the first
again from the final layout and checks that every spare is whole, held and
unloaded. Every register lies within 88.6 um of a spare flop and 89.2 um of a
gate group, inside the specification's reach of 95 um (flow run 68; 5.0:
93.0 and 94.4 um, 43 groups).

Every input of a spare is tied to a tie cell of its group, the spare flops'
clocks included, so the spares are neither in the clock tree nor on the scan
chains and draw no clock power. To use a spare flop, drive its CLK from a
leaf of the ``clk`` tree with fewer than 8 loads, or, where the leaves near
it are full, from a spare buffer on the branch above them, as release 2.2
did. Connect D and Q, and connect RESET_B to the nearest leaf of the core
reset tree with fewer than 8 loads if the register must reset. Check the new
register's clock arrival against its paths, since the leaf was balanced
without it. To scan it as well, connect SCE to a nearby ``scan_en`` net and
route the nearest chain link through its SCD and Q. To use a spare gate,
move its inputs from the group's tie cells to the new nets. An input that a
fix leaves on a tie cell stays held.

A metal-only change keeps the base layers of every instance on the chip. It
may change the wiring on Metal1 to Metal5 and the vias between them, where
it reconnects pins of cells that are already placed. It must not add, remove,
resize, move or turn any cell, fill and decoupling cells included, must not
touch the SRAMs, and must leave the TopMetal1 supply straps, the pins and the
outline as they are.

Releases 3.0, 4.0, 5.0 and 7.0 are not such changes. Release 3.0 is a new layout
of the 2.2 function with every mask new, at the outline, pins and pin order
of 2.2, release 4.0 lays the same function out again on a smaller outline,
release 5.0 lays it out again for 6.51 ns on the 4.0 floorplan, and release
7.0 lays 5.0's netlist out again on 5.0's floorplan with a cell at every pin. Release
2.2 was a metal-only change of 2.1. The design commits of 2.2 (2b44e81),
3.0 (a5e0b95) and 4.0 (9baa3e6) still rebuild their final DEFs byte for byte
(MD5 b185f22fa89e1d705d5cd8fc1200ab1b, 1e838eb6602d5a73bde1897a8078660f and
777453f8bc70278e4f668c10af468067). The next metal-only change of
``peq_top`` starts from the final DEF of release 7.0 (MD5
0fe38aa929fe67ca698dca3cc6658bdb), which ``make base`` lays out again and
checks. A metal-only change of a chip that carries release 5.0 starts from a
clean checkout of 5.0's commit c250a04, whose ``make base`` rebuilds 5.0's
final DEF (MD5 8669934d3d16e489df7ca9de6a1a64cf). Name it as ``start`` under ``[frozen]``, take the spares from
``views/peq_top_spares.txt``, and list the used ones in
``views/peq_top_eco.tsv``. The specification's section Metal-only changes
gives the method.

Release 7.1 in metal
--------------------

Release 7.1 is release 7.0 with ``STATUS`` bit 12, FB_HIGH, and ``ID``
version 3 (0x5045_0308), made in metal on 7.0's layout from 15 of its spare
cells (Hanoi-PEQ specification, Metal-only changes). A chip that carries 7.0
takes 7.1 by a new set of the metal masks of ``peq_top`` alone. Nothing in
its floorplan, power grid or pin wiring changes.

.. list-table::
   :header-rows: 1

   * - Item
     - Change from 7.0
   * - Masks
     - Metal1, Metal2, Metal3 and Metal4 and Via1, Via2 and Via3 of the
       block; every cell, fill cell, SRAM, supply strap and pin, and every
       layer from Via4 up, equal 7.0's (sign-off's ``frozen`` check)
   * - Abstract
     - equal to 7.0's and 5.0's but for the antenna figures
       (``views/peq_eco/peq_top.lef``)
   * - Liberty models
     - ``views/peq_eco/peq_top_slow.lib`` and ``..._fast.lib``; the arcs of
       ``scan_in[5]`` move by up to 0.029 ns at slow and 0.009 ns at fast,
       every other figure by under 1 ps, so rerun your timing on them
   * - SDC
     - ``views/peq_eco/peq_top_func.sdc`` and ``..._shift.sdc``, the same
       constraints with another reference register of equal clock arrival
   * - Scan
     - chain 4 gains the FB_HIGH flop and is 413 flops long, so every
       ``clk`` chain now has 413; regenerate the test patterns
   * - GDS and netlist
     - ``make DESIGN=peq_eco final views`` builds them into ``build/flow_eco``
   * - Software
     - read FB_HIGH as the Hanoi-PEQ interface gives it, when ``ID`` reads
       version 3
   * - Power
     - 46.08 mW on the workload (7.0: 46.07 mW), the same grid and IR drop

The pins, their loads and the clock insertion of 7.0 are unchanged (``make
DESIGN=peq_eco check-pins``, ``check-pin-loads`` and ``check-clocks``), so the
port timing and port loading sections above hold for 7.1 as they stand.

The views of 7.1 are in ``views/peq_eco/``, beside 7.0's in ``views/``. A
12-bit chip that takes 7.1 uses ``views/peq_eco/``; one that stays at 7.0
uses ``views/``. ``views/peq_eco/peq_top_eco.tsv`` lists every pin of the 15
used spares with its net, and ``views/peq_eco/peq_top_spares.txt`` the 654
spares that remain.

Spares for the next change. Of the 47 groups, groups 27, 31, 32, 33, 34, 35
and 44 gave cells to 7.1. Each keeps at least one spare flop and seven of
its nine gates, but group 44, beside the register file, which keeps one of
its two flops and five gates (a22oi, buf_4, inv, nor2 and xnor2). Every
register still lies within 88.6 um of a spare flop and 88.8 um of a gate
group, inside the reach of 95 um (``make DESIGN=peq_eco report-spares``). The
four ``xnor2`` cells beside the feedback memories are used, so a further
change there has the ``xnor2`` of groups 29 and 30, about 150 um to the west,
or builds the function from the NAND and NOR gates that remain. The flag's
clock leaf ``clknet_leaf_182_clk`` and its reset net
``core_reset_tree_north_4_206_net`` now hold 8 loads, the fanout limit, so a
later register near the register file needs another leaf or a spare buffer
on the branch above. A metal-only change of a chip that carries 7.1 starts
from the 7.1 final DEF, MD5 0f71ce4b358b58f38a83d64b9dcca180, which ``make
DESIGN=peq_eco eco`` rebuilds on ``make base``.

Derivative peq14
----------------

``peq14_top`` is the block for a chip whose feedback ADC has 14 bits. A chip
with a 12-bit feedback ADC takes ``peq_top`` of release 5.0 and its views
(``views/peq_top*``, ``views/pin_order.cfg``). A chip with a 14-bit feedback
ADC takes ``peq14_top`` and its own views (``views/peq14_top*``). The two are
not interchangeable: ``peq14_top`` has a larger outline, 56 feedback pins and
pins in other places. Everything in the sections above holds for
``peq14_top`` except where this section says otherwise. Its ports, registers
and times at the ports are in the Hanoi-PEQ interface, section Derivative
peq14.

Outline and supply of peq14
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``peq14_top``
     - ``peq_top``, release 5.0
   * - Die
     - 1,576.32 x 1,050.84 um (1,656,460 um2)
     - 1,513.92 x 1,009.26 um (1,527,939 um2)
   * - Core
     - 1,556.16 x 1,028.16 um at (10.08, 11.34) um, 272 rows of 3,242 sites
     - 1,493.76 x 986.58 um at (10.08, 11.34) um, 261 rows of 3,112 sites
   * - Signal pins
     - 437: 99 west, 97 south, 41 east, 200 north
     - 429: 91 west, 97 south, 41 east, 200 north
   * - Memories
     - two rows on the north and south edges of the core
     - one sandwich in the north-west

The four memories of ``peq14_top`` stand in two rows along the north and
south edges of the core. The supply is that of release 5.0: TopMetal1 straps
6 um wide run north to south over the whole core, ``VDD`` and ``VSS``
alternating, each net at a pitch of 40 um, and you join them from TopMetal2
as above. The routing layers and the free TopMetal2 are the same.

Pins of peq14
~~~~~~~~~~~~~

Every interface keeps its release 5.0 edge, layer and order along the edge.
The west edge holds ``tx_in_data``, ``tx_in_valid``, ``rst_n``, ``clk`` and
the 56 ``fb_in_data`` pins, the east edge ``tx_out_data`` and
``tx_out_valid``, the north edge the scan, APB and ``rp_out`` pins and the
south edge the ``rp_in`` pins. Each ``rp_in`` bit lies at the x of its
``rp_out`` bit, so the return-path bus still runs straight through the block
on Metal2. The order of the return-path bits is delivered as
``views/peq14_top_pin_order.cfg``, and it is release 5.0's order. The exact
places are in the LEF.

Port loading of peq14
~~~~~~~~~~~~~~~~~~~~~

Every signal input of ``peq14_top`` drives one ``sg13g2_buf_4`` at its pin,
every signal output comes from one ``sg13g2_buf_4`` at its pin, and each
clock pin drives the root buffer of its tree, an ``sg13g2_buf_16``, at the
pin. Each pin's capacitance in the Liberty models is therefore a cell's input
and a short wire, and the specification holds every later layout of the
block to the same limits. Size your drivers against these figures. The unread inputs
``paddr[1:0]`` and ``pwdata[31:24]`` drive no cell and load only their own
pin shapes (0.1 fF).

.. list-table::
   :header-rows: 1

   * - Pins
     - Slow (pF)
     - Fast (pF)
     - Release 5.0, slow (pF)
   * - ``tx_in_data``, ``tx_in_valid``
     - 0.0050 to 0.0063
     - 0.0052 to 0.0062
     - 0.023 to 0.314
   * - ``fb_in_data``
     - 0.0051 to 0.0063
     - 0.0052 to 0.0062
     - 0.058 to 0.385
   * - ``rp_in_data``, ``rp_in_valid``
     - 0.0055 to 0.0094
     - 0.0056 to 0.0087
     - 0.022 to 0.057
   * - APB inputs (read bits)
     - 0.0057 to 0.0097
     - 0.0057 to 0.0089
     - 0.040 to 0.081
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``presetn``
     - 0.0050 to 0.0080
     - 0.0052 to 0.0075
     - 0.004 to 0.124
   * - outputs
     - 0.0013 to 0.0063
     - 0.0010 to 0.0052
     - 0.003 to 0.124
   * - ``clk``
     - 0.0187
     - 0.0206
     - 0.139
   * - ``pclk``
     - 0.0190
     - 0.0208
     - 0.036

The specification of ``peq14`` bounds every signal pin at 0.010 pF and each
clock pin at 0.025 pF, and ``make DESIGN=peq14 check-pin-loads`` holds both
committed models to that in every sign-off. ``peq_top`` keeps the pin loads
of release 5.0 (see Port timing). Because no pin of ``peq14_top`` carries a
long wire, its Liberty setup and hold at the inputs agree with flat timing of
the block: ``make DESIGN=peq14 check-views`` compares them on every input and
fails beyond 0.030 ns.

Clocks of peq14
~~~~~~~~~~~~~~~

The clock and reset requirements and the ``clk`` tree's structure are those
of release 5.0. The root of each tree stands at its pin, so the wire from the
pin to the middle of the block is inside the insertion delay below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, minimum
     - Slow, maximum
     - Fast, minimum
     - Fast, maximum
   * - ``clk``
     - 0.72 ns
     - 1.32 ns
     - 0.30 ns
     - 0.61 ns
   * - ``pclk``
     - 0.39 ns
     - 0.40 ns
     - 0.17 ns
     - 0.18 ns

Balance the ``clk`` pin of each ``peq14_top`` as a sink with the maximum
figure, as for ``peq_top``. The minimum is that of the SRAM clock pins, which
the block clocks 0.535 to 0.541 ns ahead of its registers' mean at slow. The
registers spread over 0.121 ns at slow and 0.074 ns at fast around their mean
of 1.295 ns and 0.578 ns (``make DESIGN=peq14 check-clocks`` on flow run 65).

Port timing of peq14
~~~~~~~~~~~~~~~~~~~~

The port budgets, the drive and load of the constraints, the derate of 5%
and the clock uncertainty are those of ``peq_top`` in Port timing, and the
delivered SDCs are the same files. Apply the same derate and uncertainty to
``peq14_top``. At 144 MHz change the same SDC lines as for ``peq_top``.

Power of peq14
~~~~~~~~~~~~~~

The workload draws 47.39 mW at 6.51 ns at the typical corner (sign-off run
28): 12.95 mW in the SRAMs, 20.08 mW in the registers, 5.73 mW in the clock
network and 8.63 mW in the logic and the cells added by layout, against
45.79 mW for ``peq_top``. The 256x64 feedback memories take 1.75 mW more than
the 256x48 ones, since they read and write wider words. At 144 MHz
(6.94 ns) ``make DESIGN=peq14 report-power-timer POWER_PERIOD=6.94`` gives
44.52 mW with the workload's own activity at that period, on the layout that
``make DESIGN=peq14 base`` rebuilds (47.45 mW at 6.51 ns, against sign-off's
47.39 mW). Release 6.0's notes gave 44.47 mW from one session of sign-off's
timer on sign-off run 27's database and wires. The flow's own reading is 42.28 mW at 6.51 ns and 39.68 mW at
6.94 ns, 5.1 mW under sign-off's timer for the reason given in Power. The
static IR drop is 0.048% on ``VDD`` and 0.082% on ``VSS`` (sign-off run 28),
with the supply held ideal along every TopMetal1 strap as for ``peq_top``.

Software differences of peq14
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software written for ``peq_top`` must change in four places on
``peq14_top``:

- ``CTRL.GAIN`` is ``[6:4]`` with values 0 to 4, and a write with 5, 6 or 7
  is refused with ``pslverr``. On ``peq_top`` it is ``[5:4]`` with 0 to 2.
- ``MEM_HIGH`` after a ``FB_MEM`` read holds bits 55:32 of the word in
  ``[23:0]``.
- ``ID`` reads 0x5045_14TT, version 0x14, where ``peq_top`` reads
  0x5045_03TT.
- The same loop gain needs ``CTRL.STEP`` two larger, because the feedback
  samples are four times larger.

Views of peq14
~~~~~~~~~~~~~~

``make DESIGN=peq14 views`` builds every view of ``peq14_top`` into
``build/flow14/views`` and ``build/flow14``, and the text views are committed
in ``views/`` and compared with a rebuild by sign-off. The netlist, the GDS
and the parasitics are built and not committed. The release run rebuilds the
final DEF and GDS byte for byte. ``make DESIGN=peq14 check-views`` reads every
view back and prints the abstract beside that of ``peq_top``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``build/flow14/6_final.gds``
     - the full layout, with the four SRAM macros merged
   * - LEF
     - ``views/peq14_top.lef``
     - 1,576.32 x 1,050.84 um, 437 signal pins, 41 ``VDD`` and 41 ``VSS``
       TopMetal1 straps, one obstruction over the whole block on each of
       Metal1 to TopMetal1 (``peq_top``: 1,513.92 x 1,009.26 um, 429 signal
       pins, 39 and 38 straps)
   * - Liberty, slow and fast
     - ``views/peq14_top_slow.lib``, ``views/peq14_top_fast.lib``
     - as for ``peq_top``, with the pin loads above
   * - Netlist
     - ``build/flow14/views/peq14_top.v``
     - the final Verilog netlist, with scan and without fill
   * - SPEF
     - ``build/flow14/views/peq14_top_slow.spef``, ``..._fast.spef``
     - parasitics of the final layout at each corner
   * - SDC
     - ``views/peq14_top_func.sdc``, ``views/peq14_top_shift.sdc``
     - the constraints of each mode as the block was signed off
   * - Pin order
     - ``views/peq14_top_pin_order.cfg``
     - the return-path bit order on the south and north edges
   * - Spare list
     - ``views/peq14_top_spares.txt``
     - 728 spare cells in 51 groups, with group, region, place and
       orientation; every register lies within 91.3 um of a spare flop and
       91.4 um of a gate group
   * - Used spares
     - ``views/peq14_top_eco.tsv``
     - none

The LEF carries antenna figures on every signal pin that reaches a cell, as
``peq_top``'s does. The largest ``ANTENNAMAXAREACAR`` is 19.1 on
``pwdata[5]``, because each pin now reaches its cell over a short wire. The
unread inputs carry none. The next metal-only change of ``peq14_top`` starts
from its final DEF with MD5 26148d4ab36f9f563356c1e63784f00f, which ``make
DESIGN=peq14 base`` lays out again and compares.

Known limits of peq14
~~~~~~~~~~~~~~~~~~~~~

The limits of releases 7.0 and 5.0 below hold for ``peq14_top`` too. In
addition, no metal-only change has been made on its layout, and its Liberty
models have been compared with flat timing only on the final layout of its
release.

Known limits of releases 7.0 and 5.0
------------------------------------

- Release 7.0's pin loads hold in its own Liberty models. A chip that keeps
  timing against 5.0's models over-sizes its drivers and misjudges its input
  timing; take the 7.0 models with the 7.0 GDS.
- The cell at each pin stands within 35 um of it, the project's figure for
  "at the pin"; no sign-off limit holds it there, and ``make
  report-port-cells`` does.

- The SRAMs' fast Liberty model is characterized at -55 C, and it is used
  with the cells' fast corner at -40 C.
- The Liberty models hold no derate, as above.
- The static IR figure assumes an ideal supply along every TopMetal1 strap.
- The block has no metal fill and its density was not checked.
- The spare flops have their clock and reset tied. A fix that needs a
  register must reach a ``clk`` leaf or branch and, to reset, a leaf of the
  core reset tree in metal.
