Clock tree
==========

This record describes the clock tree of release 5.0, built in flow run 59
(commit e479c8c) and measured on its final layout by ``make check-clocks``
with the flow's own extraction.

The ``clk`` tree is built in one pass over all its sinks, with the four SRAM
clock pins taken off the net. The tree builder is given ``sg13g2_buf_4``,
``sg13g2_buf_8`` and ``sg13g2_buf_16``, an ``sg13g2_buf_16`` root, leaves of
at most 8 sinks and a leaf diameter of 130 um, and it chooses its own buffer
distance. In run 59 it made 600 buffers, 493 of them leaf buffers, 5 to 7
levels deep, with 1.19 to 1.33 ns of latency at slow on placement estimates.
The tree is then evened out once, with a skew aim of 0.08 ns, and only then
do the SRAMs join on a branch of their own: a buffer at the west pin, one in
the channel and one at each macro. Before trimming, the branch gave an
advance of 0.627 ns, and even the smallest delay cell took it to 0.012 ns.
The stage therefore trims the drive of the three buffers instead and keeps
the setting nearest the specification's 0.55 ns. The ``pclk`` tree has 13
buffers in 3 levels for 78 registers.

The clock stage of run 59 printed:

::

  Clock: 236 leaves north, 166 south and 88 east of the lower memory row, 0 crossing it, largest leaf span 201.5 um (clknet_leaf_161_clk)
  Clock: register latency 1.276 ns mean, 1.226 to 1.321 ns, skew 0.095 ns at the slow corner
  Clock: memory advance 0.543 ns at the slow corner with 0 delay cells, aim 0.55 ns
  Clock: 65 delay cells at the memory inputs

On the final layout ``make check-clocks`` counts 165 leaves south and 89
east or west of the row (below).

Final layout
------------

``make check-clocks`` reads the final layout in both modes at the three
corners. It judges the mean insertion delay, the skew and the SRAM advance of
``clk`` in ``func`` at slow, and the port registers in every mode and corner.
Every figure passed. The figures are the same in ``shift``.

.. list-table::
   :header-rows: 1

   * - ``clk``, ``func``
     - Slow
     - Typical
     - Fast
     - Budget
   * - Mean insertion delay of the 3,303 registers
     - 1.319 ns (1.232 to 1.381)
     - 0.844 ns (0.778 to 0.893)
     - 0.571 ns (0.522 to 0.608)
     - 1.4 ns at slow
   * - Skew between registers
     - 0.149 ns
     - 0.114 ns
     - 0.086 ns
     - 0.25 ns at slow
   * - 378 port registers, skew and farthest from the mean
     - 0.096 and 0.055 ns
     - 0.078 and 0.044 ns
     - 0.069 and 0.043 ns
     - 0.195 ns in ``func``
   * - SRAM clock advance
     - 0.556 to 0.564 ns
     - 0.376 to 0.384 ns
     - 0.271 to 0.279 ns
     - 0.50 to 0.60 ns at slow
   * - Largest slew in the tree, and at a clock pin
     - 0.224 and 0.112 ns
     - 0.170 and 0.071 ns
     - 0.139 and 0.047 ns
     - none in the constraints
   * - ``pclk``, mean insertion and skew of 78 registers
     - 0.425 and 0.016 ns
     - 0.269 and 0.010 ns
     - 0.185 and 0.007 ns
     - 0.75 ns for port registers in ``func``

::

  check_clocks: func slow clk: 3303 registers, insertion delay 1.319 ns mean, 1.232 to 1.381 ns, skew 0.149 ns
  check_clocks: func slow clk: advance of u_sram_tx1.u_macro 0.564 ns, band 0.500 to 0.600 ns, pass
  check_clocks: func slow clk leaves south of the lower memory row: 165, widest 168.2 um between registers (clknet_leaf_3_u_fir_phases_0__u_bank__001_), 4 over 130 um, largest box half-perimeter 168.2 um (clknet_leaf_3_u_fir_phases_0__u_bank__001_)

The skew grows from 0.095 ns on the clock stage's estimates to 0.149 ns on
the routed wires, as it did in release 1.0 (0.120 to 0.217 ns). The clock
stage's own skew report (``4_1_cts_skew.rpt``) gives 1.17 ns, because it
reads the path from ``u_lms.valid_2`` to the enable of
``u_lms.datapath_gate``. The gate takes the clock at 0.32 ns and the register
at 1.31 ns. That early gate clock is what the clock gate enable class pays
for (record "Worst paths of the final layout"), and it is not skew between
registers.

``make check-clocks-fault`` runs the same check with a skew budget of
0.05 ns and was seen to fail on run 59:

::

  check_clocks: FAIL func slow clk: skew between registers 0.149 ns, budget 0.050 ns

Releases 4.0 and 5.0
--------------------

The 4.0 figures are from flow run 54 at 6.94 ns, the 5.0 figures from flow
run 59 at 6.51 ns. Power is sign-off's workload power at typical (runs 20 and
22), and the Liberty figures are the committed models at the smallest input
slew.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0
     - 5.0
   * - Clock tree buffers, ``clk`` and ``pclk``
     - 599
     - 613
   * - ``clk`` mean insertion and skew at slow
     - 1.347 and 0.195 ns
     - 1.319 and 0.149 ns
   * - SRAM clock advance at slow
     - 0.562 to 0.570 ns
     - 0.556 to 0.564 ns
   * - SRAM clock advance at fast
     - 0.260 to 0.267 ns
     - 0.271 to 0.279 ns
   * - Leaves north, south and east or west of the lower row
     - 229, 175 and 82
     - 236, 165 and 89
   * - Widest leaf by side, between two registers
     - 158.2, 258.4 and 145.1 um
     - 177.5, 168.2 and 129.2 um
   * - Liberty ``clk`` insertion, slow
     - 0.65 to 1.32 ns
     - 0.63 to 1.26 ns
   * - Liberty ``clk`` insertion, fast
     - 0.28 to 0.58 ns
     - 0.26 to 0.58 ns
   * - Routed clock wire
     - 92,124 um
     - 86,364 um
   * - Clock network power
     - 5.13 mW
     - 5.42 mW

The clock network draws 0.29 mW more at the higher rate on less wire.

Why the tree is built this way
------------------------------

Before release 1.0 the builder was given a buffer distance of 150 um. It put
a repeater every 150 um along every branch and padded the shorter branches to
match the longest, and reported a path depth of 21 to 23 buffers. On flow
run 9 the trunk alone took seven buffers and 1.11 ns from the west pin to the
first branch point, the mean insertion delay was 3.00 ns at slow, 43% of the
6.94 ns period, and the tree had 784 buffers. Without the distance (flow
run 10) the tree had 5 to 6 levels, 536 buffers and 1.287 ns, and the power
of the clock buffers and their wires fell from 11.9 to 9.1 mW at typical.
The specification's clock tree budget was derived after this change. A skew
limit of 80 ps given to the builder then balanced the tree on placement
estimates but came out worse after routing, and a tree repair counted the
SRAM branch's advance as skew (579 ps) and undid it. Since release 3.0 the
tree is evened out before the SRAM branch joins it, so the advance is not
seen as skew.

The lower memory row parts the sinks, and a clock wire should not reach round
its end. The builder clusters leaves by distance alone, so up to release 2.2
a leaf could gather registers on both sides of the row. Releases 3.0 and 4.0
gave each side's sinks a buffer of their own while the tree was built, took
the side buffers out afterwards and bounded the leaves at 150 um. At
6.51 ns (flow run 55) the builder copied the south side buffer 14 times and
hung five copies on each of three leaf buffers. Taking the copies out joined
35 to 38 loads on each of those three nets, against the kit's fanout limit of
8, and ``make check-clocks`` failed the mean (1.454 ns), the skew (0.255 ns)
and the advance of three SRAMs (0.602 to 0.613 ns). Telling the builder not
to copy gates still left 15 copies (run 56). Holding the side buffers from
copying made the tree 8 to 10 levels deep and 1.908 ns (run 57), and keeping
the copies where a join would break the limit kept 15 of 17 (run 58).

Release 5.0 drops the side buffers. A leaf of at most 130 um cannot hold
registers from both sides, since the lower row with its halos is 138.78 um
high, and the tree came out 7 levels deep with no leaf across the row.

Leaves wider than 130 um
------------------------

The 130 um applies to the sinks as they stand when the leaves are formed.
Repair and legalization move registers afterwards, and a gated group ends in
one leaf however far its registers lie. Six routed leaves are wider than
130 um by the longest Manhattan distance between two registers:

.. list-table::
   :header-rows: 1

   * - Leaf net
     - Side
     - Registers
     - Width, and in a straight line (um)
     - Spread of clock arrivals (ns)
   * - ``clknet_leaf_161_clk``
     - north
     - 4
     - 177.5 and 125.8
     - 0.001
   * - ``clknet_leaf_3_u_fir_phases_0__u_bank__001_``
     - south
     - 3
     - 168.2 and 142.7
     - 0.001
   * - ``clknet_leaf_15_u_fir_phases_2__u_bank__001_``
     - south
     - 7
     - 144.3 and 132.8
     - 0.002
   * - ``clknet_leaf_21_clk``
     - south
     - 8
     - 134.9 and 96.8
     - 0.002
   * - ``clknet_leaf_1_u_fir_phases_1__u_bank__001_``
     - south
     - 5
     - 133.6 and 100.9
     - 0.001
   * - ``clknet_leaf_39_u_lms__0036_``
     - north
     - 5
     - 132.2 and 121.5
     - 0.002

The width costs the skew at most 0.002 ns, so no leaf was split. The widest
leaf of release 4.0 was 258.4 um, south of the row.

Not checked
-----------

- The constraints set no slew limit on the clock, so the tree's slews are
  measured and not judged.
- The clock network power was not split by tree level or unit.
