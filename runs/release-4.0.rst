Release 4.0
===========

This record describes release 4.0, built by flow runs 50 to 54 and read by
sign-off run 20 (commit 9baa3e6), against release 3.0 (flow run 49, sign-off
run 18). Later layouts are described in the records of their releases.

Release 4.0 lays the 3.0 function out again on an outline sized to the
specification's 53% utilization. The RTL, the function, the pin names,
edges, layers and order are those of 3.0. The outline, every pin position and
every mask are new, so the block is not a drop-in for 3.0. The design
commit's layout is flow run 54, and sign-off run 20 is its clean-checkout
``make signoff SIGNOFF_ARGS=--record``.

Outline
-------

The floorplan grows the netlist (447,037 um2 with scan flops) by the 11.1%
that release 3.0 grew from its floorplan to its final layout (496,561 um2,
flow run 49), adds the four SRAMs (283,400 um2) and sizes a 3:2 core at 53%
in whole rows and sites. That gives 261 rows of 3,112 sites, a core of
1,493.76 x 986.58 um and a die of 1,513.92 x 1,009.26 um (1,527,939 um2,
against the specification's limit of 1,530,000 um2). The specification's
section Outline gives the arithmetic. The die is 57,730 um2 smaller than
3.0's, 0.231 mm2 for the chip's four copies.

The outline is 28.3 um narrower, and the memory sandwich keeps its width, so
all of the narrowing falls on the register column and the corridor east of
it. The 103 APB and scan pins then no longer fit beside the return path with
10 um margins, and the margins shrink to 7.2 um. The height is 18.9 um lower.

Flow runs
---------

Every run starts from synthesis of the 3.0 RTL on the new outline. Setup is
the flow's worst slack in ``func`` at the slow corner, on its own
extraction. Overflow is global routing's count after repair, gcell edges over
the adjusted capacity and their overflow tracks, all with free tracks. Skew is
that of the ``clk`` registers after the tree, from the clock stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ns)
     - Cell area (um2)
     - Overflow, edges and tracks
     - Skew after the tree (ns)
   * - 50
     - channel at density 0.6 (333.9 um)
     - +0.342
     - 499,626
     - 3,377 and 4,189
     - 0.139
   * - 51
     - channel at 0.57 (350.4 um)
     - +0.003
     - 496,558
     - 1,653 and 2,049
     - 0.146
   * - 52
     - as 51, west passage 25 um instead of 40 um
     - +0.228
     - 502,351
     - 1,291 and 1,594
     - 0.096
   * - 53
     - as 51, routed ECO repairs paths under 0.2 ns
     - +0.265
     - 496,563
     - 1,653 and 2,049
     - 0.146
   * - 54
     - as 51, routed ECO repairs paths under 0.3 ns; design commit 9baa3e6
     - +0.352
     - 496,567
     - 1,653 and 2,049
     - 0.146

Run 50 sized the channel at the density of 0.6 that release 1.0 used, from
the engines' area grown by what they grew in 3.0. The channel came out
333.9 um high, 15.9 um lower than 3.0's, and its overflow doubled (table
below). The cell area rose 3,065 um2 over 3.0, most of it repair of the
estimator and the LMS, to within 374 um2 of the goal. At 0.57 (run 51) the
channel is 350.4 um high and its overflow fell below 3.0's.

Run 52 took 15 um from the west passage, which carries no overflow in 3.0 or
4.0, to widen the register column. Overflow fell further, but the tree builder
made the tree one level deeper throughout (13,238 um2 of clock buffers against
10,433 in run 51) and repair upsized more of the estimator and the LMS, which
put the cell area 2,351 um2 over the goal. The passage stays at 40 um.

Run 51 left an SRAM enable at +0.003 ns: ``u_lms.reading`` reaches
``A_MEN`` of TX0 through an ``sg13g2_inv_1`` that drives 0.19 pF at a slew
of 1.21 ns. The routed ECO repaired only negative slack, so it passed the
path on. With a floor of 0.2 ns (run 53) the ECO mended it, and the worst
path became the capture port gate's enable at +0.265 ns, whose last
``sg13g2_o21ai_1`` drives 90 fF at a slew of 1.38 ns to the gate, which the
tree clocks 0.95 ns before the registers. With a floor of 0.3 ns (run 54) the
ECO changed 27 nets in one round and the worst paths are the estimator's
accumulate, at +0.352 ns, which the floor leaves alone.

Global-route overflow by region
-------------------------------

``make report-congestion`` reads the global routes that the routing stage
saved after its repair, has the router count their overflow again, and sorts
each overflowing gcell edge into a region found from the memories, the core
and the pass-through fences. An edge is one gcell in one direction, with the
layers of that direction together, so the report's 1,498 edges of 3.0 are the
router's 1,917 per-layer edges. The tracks add up to the router's own count.

.. list-table::
   :header-rows: 1

   * - Region
     - 3.0 (run 49), edges and tracks
     - 4.0 (run 54), edges and tracks
     - 4.0 run 50, channel at 0.6, tracks
   * - Channel between the memory rows
     - 1,127 and 1,504
     - 795 and 991
     - 3,103
   * - Passage between the lower SRAMs
     - 86 and 337
     - 71 and 214
     - 272
   * - Passage between the upper SRAMs
     - 19 and 29
     - 34 and 76
     - 41
   * - West passage
     - 0
     - 0
     - 0
   * - Register column
     - 136 and 190
     - 127 and 290
     - 370
   * - East corridor
     - 44 and 72
     - 104 and 297
     - 279
   * - Over the memories
     - 47 and 66
     - 40 and 55
     - 35
   * - Filter band, west, middle and east thirds
     - 0, 32 and 6 edges, 46 tracks
     - 0, 9 and 5 edges, 15 tracks
     - 55
   * - Die margins
     - 1 and 3
     - 89 and 111
     - 34
   * - Total
     - 1,498 and 2,247
     - 1,274 and 2,049
     - 4,189

The narrower east column shows: the register column and the corridor hold
587 tracks against 262, most of them where the APB and return-path pins
fan in under the north edge, and the die margins east of the corridor and
above FB0 now carry wires as well. The channel and the lower passage, the tightest spots
of 3.0, lost a third of their overflow. Detailed routing left 0 violations.

.. image:: congestion-3.0.png
   :alt: Global-route overflow per gcell of release 3.0

.. image:: congestion-4.0.png
   :alt: Global-route overflow per gcell of release 4.0

Read register gates in a delay search
-------------------------------------

``make activity`` runs the bench's manual test, which captures, searches and
updates, and the workload with a monitor bound outside the bench. ``make
report-read-power`` prices the read registers' clock from the cells' Liberty
energy at the typical corner, the 4.0 netlist and its extracted wires. In
every macro the gated clock pulses equal the reads.

::

    manual search: 2065 edges
      macro         read %  pulse %  ungated mW  gated mW  gate mW  saving mW
      u_sram_tx0       0.0      0.0       0.275     0.000    0.007      0.269
      u_sram_fb0       0.0      0.0       0.266     0.000    0.007      0.259
      u_sram_tx1      96.5     96.5       0.260     0.251    0.009      0.000
      u_sram_fb1      99.2     99.2       0.320     0.317    0.009     -0.006
      total                               1.121     0.568    0.031      0.522
    workload run: 12108 edges
      total                               1.121     0.471    0.031      0.619

A search reads its pair nearly every cycle, so the gates of that pair save
nothing and FB1's costs 0.006 mW. The idle pair's gates save 0.53 mW, so
the gates save power in the search as well. The power check's window is the
workload, which holds no search. The meeting and extremes tests run seven
searches each, with seven times the counts of one window; they were run with
the monitor but not priced.

Releases 3.0 and 4.0
--------------------

The 3.0 figures are from sign-off run 18 and flow run 49, the 4.0 figures
from sign-off run 20 and flow run 54. Power by group is ``make
report-power-split`` on each run's power check, the path classes are ``make
report-paths`` with each run's sign-off parasitics, and the clock figures are
``make check-clocks`` on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0
     - 4.0
   * - Die
     - 1,542.24 x 1,028.16 um, 1,585,669 um2
     - 1,513.92 x 1,009.26 um, 1,527,939 um2
   * - Core
     - 1,522.08 x 1,005.48 um, 266 rows of 3,171 sites
     - 1,493.76 x 986.58 um, 261 rows of 3,112 sites
   * - Utilization
     - 51.0%
     - 52.9%
   * - Placed cells, cell area
     - 31,797, 496,560 um2
     - 31,960, 496,567 um2
   * - Power, workload at typical
     - 42.732 mW
     - 43.216 mW
   * - Of it the clock network
     - 5.125 mW
     - 5.125 mW
   * - Registers
     - 18.727 mW
     - 19.019 mW
   * - Combinational logic
     - 4.768 mW
     - 4.817 mW
   * - Cells added by layout
     - 3.559 mW
     - 3.700 mW
   * - SRAM macros
     - 10.513 mW
     - 10.517 mW
   * - Setup, func and shift at slow
     - +0.384 and +0.899 ns
     - +0.443 and +0.564 ns
   * - Hold at fast, both modes
     - +0.066 ns
     - +0.068 ns
   * - Worst 20 func paths: estimator accumulate
     - 11, worst +0.384 ns
     - 13, worst +0.443 ns
   * - Memory read, macro to read register
     - 3, worst +0.522 ns
     - 2, worst +0.456 ns
   * - Other (LMS multiply-accumulate, capture gate enable)
     - 6, worst +0.493 ns
     - 5, worst +0.449 ns
   * - Window read into ``rsp_rdata``
     - 0
     - 0
   * - ``clk`` mean insertion and skew at slow
     - 1.295 ns, 0.172 ns
     - 1.347 ns, 0.195 ns
   * - SRAM clock advance at slow
     - 0.535 to 0.559 ns
     - 0.562 to 0.570 ns
   * - Leaves north, south and east or west of the lower row
     - 219, 167 and 83
     - 229, 175 and 82
   * - Widest leaf by side, between two registers
     - 175.1, 188.5 and 149.2 um
     - 158.2, 258.4 and 145.1 um
   * - Global-route overflow after repair, router's count
     - 1,917 edges, 2,247 tracks
     - 1,653 edges, 2,049 tracks
   * - Of it in the channel and the lower passage
     - 1,504 and 337 tracks
     - 991 and 214 tracks
   * - Wire length
     - 2,608,020 um
     - 2,714,770 um
   * - Static IR drop, VDD and VSS
     - 0.046% and 0.083%
     - 0.056% and 0.046%
   * - Spares, reach to a spare flop and to a gate group
     - 616 in 43 groups, 94.6 and 91.3 um
     - 616 in 43 groups, 93.0 and 90.7 um

Power rose by 0.48 mW. The registers' own nets switch 0.30 mW more and the
cells that layout added 0.14 mW more, with 4% more wire: the estimator now
stands in the west of the channel and the LMS in the east, the other way
round from 3.0, and the filter band is 25 um narrower. The sign-off setup
slack rose to +0.443 ns, since the routed ECO now lifts the paths that
routing spoilt and leaves the estimator's accumulate the worst class, which
kept its 28 to 35 cells.

Rebuilds
--------

A clean checkout of a5e0b95, the design commit of 3.0, ran ``make eco`` with
the current tools and wrote the 3.0 final DEF again, MD5
1e838eb6602d5a73bde1897a8078660f. ``make base`` laid the 4.0 layout out in
``build/base`` and matched its MD5, 777453f8bc70278e4f668c10af468067.

New checks seen failing
-----------------------

- ``make check-floorplan`` on the 3.0 final layout (sign-off run 18's):
  ``FAIL utilization 50.96% lies between 52.50% and 53.50%``.
- ``make check-pins-fault``: the check failed with ``west edge order differs
  at place 47`` on an abstract with ``fb_in_data[3]`` and ``fb_in_data[4]``
  swapped.
- ``make check-clocks`` on the 2.2 final layout: ``FAIL leaf
  clknet_leaf_99_clk drives registers both south and north of the lower
  memory row``.
- ``make report-congestion`` on ``4_1_cts.odb``: ``FAIL 4_1_cts.odb holds no
  global routes``.
- ``read_gate_power.py`` on the manual run's log without its monitor lines:
  ``FAIL ... no test line, activity run line or closing activity line``, exit
  status 1.

Not done
--------

- The estimator's accumulate class was not worked on. It stays above the
  0.2 ns at which the RTL would be changed.
- Power rose by 0.48 mW over 3.0, with the wire length. The cause was not
  traced further than the units' placement in the channel.
- The three ``clk`` leaves wider than the builder's 150 um were not split.
- The IR figure holds ideal supplies, there is no fill or density check, and
  the SRAMs are black boxes to DRC and LVS, as for 3.0.
