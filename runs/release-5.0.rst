Release 5.0
===========

This record describes release 5.0, built by flow runs 55 to 59 and read by
sign-off run 22 (commit e479c8c), against release 4.0 (flow run 54, sign-off
run 20).

Release 5.0 is the 614.4 MS/s grade: ``clk`` at 153.6 MHz, signed off at
6.51 ns against 4.0's 6.94 ns, on the 4.0 floorplan. The RTL is that of 4.0.
Synthesis maps it for the new period, and the layout is new, but the
outline, every pin and supply shape and the obstructions of the abstract are
those of 4.0, so the chip places 5.0 where it placed 4.0. The design
commit's layout is flow run 59.

Floorplan held
--------------

The 4.0 floorplan sized its channel from the engines' synthesized area. The
6.51 ns netlist has 202,834 um2 in the engines against 200,972 um2, and would
have asked for a channel of 353.5 um instead of 350.4 um, which moves the
lower memory row and 89 pins. The channel is now sized from the 4.0 figure,
held in the settings, and the floorplan prints what the netlist would ask for
beside it. Everything else is derived from the fixed outline and the
memories. ``make check-pins`` finds the abstract equal to 4.0's, at the
floorplan stage in CI and on the final abstract:

::

  check_pins: PASS, macro, size and 431 pins (506 rectangles) equal, OBS (6 rectangles) equal
  check_pins: antenna figures differ on 429 of 429 signal pins; largest ANTENNAMAXAREACAR
    built 1455.523243 (tx_in_data[33], Metal5), released 1514.814334 (tx_in_data[9], Metal5) (not judged)

Flow runs
---------

Every run synthesizes the 4.0 RTL for 6.51 ns. Setup is the flow's worst
slack in ``func`` at the slow corner on its own extraction, overflow is
global routing's count after repair, and the clock figures are those of the
clock stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ns)
     - Cell area (um2)
     - Overflow, edges and tracks
     - Clock mean and skew after the tree (ns)
   * - 55
     - 4.0 design and scripts at 6.51 ns
     - +0.337
     - 499,628
     - 665 and 883
     - 1.413 and 0.170; 38 loads on one leaf buffer after the join
   * - 56
     - tree builder told not to copy gates
     - as 55
     - as 55
     - as 55
     - as 55, the builder still made 15 copies
   * - 57
     - side buffers held from copying (tree stage only)
     -
     -
     -
     - 1.908 and 0.164, the tree 8 to 10 levels deep
   * - 58
     - side buffers and copies taken out only where the branch keeps 8
       loads (tree stage only)
     -
     -
     -
     - 1.422 and 0.210, 15 of 17 kept
   * - 59
     - no side buffers, leaves of at most 130 um
     - +0.337
     - 499,987
     - 300 and 544
     - 1.276 and 0.095

Sign-off's electrical check failed run 55 on three leaf buffers
(``clkbuf_leaf_0_clk`` driving 38 loads against the limit of 8), and ``make
check-clocks`` failed it on the mean (1.454 ns), the skew (0.255 ns) and the
advance of three SRAMs (0.602 to 0.613 ns).

Clock tree
----------

Releases 3.0 and 4.0 gave the sinks on each side of the lower memory row a
buffer while the tree was built, and took the buffers out afterwards, so that
no leaf could take registers from both sides. At 6.51 ns the tree builder
copied the south buffer 14 times and hung five copies on each of three leaf
buffers, and taking the copies out joined their 35 to 38 loads on those three
nets. Holding the buffers from copying made the tree 8 to 10 levels deep, and
keeping the copies where a join would break the limit kept a stage on most of
the south side.

The fix removes the side buffers. The builder forms each leaf from registers
within 130 um of each other in a straight line, and the lower row with its
halos is 138.78 um high, so no leaf can hold registers from both sides. The
tree came out 7 levels deep, 1.19 to 1.33 ns before it was evened out:

::

  Clock: 236 leaves north, 166 south and 88 east of the lower memory row, 0 crossing it
  Clock: register latency 1.276 ns mean, 1.226 to 1.321 ns, skew 0.095 ns at the slow corner
  Clock: memory advance 0.543 ns at the slow corner with 0 delay cells, aim 0.55 ns

Six routed leaves are wider than 130 um by the Manhattan width that ``make
check-clocks`` gives, two of them wider than 150 um: 177.5 um north, 4
registers at the register column's edge, 125.8 um in a straight line, and
168.2 um south, 3 registers behind a coefficient bank gate of filter phase 0,
142.7 um in a straight line. The clock arrivals of each such leaf's
registers lie within 0.002 ns of each other, so the width costs the skew
nothing and no leaf was split. 4.0's widest south leaf was 258.4 um.

Path classes
------------

The 4.0 design at 6.51 ns (flow run 55) did not sit near zero, as 4.0's
slack less 0.43 ns suggested, because synthesis for 6.51 ns mapped the
accumulators and products faster, for 1,762 um2 more netlist. ``make
report-classes`` gives each class's worst path with its cells (the launching
register or macro included), its cell and wire delay, the summed box of the
nets it drives, and its clock share, capture minus launch latency. Placement
has ideal clocks and global route the routes' estimates.

.. list-table::
   :header-rows: 1

   * - Class, flow run
     - Placement
     - Global route
     - Routed, flow extraction
   * - Estimator accumulate, 55
     - +0.515 ns, 26 cells, 813 um
     - +0.425 ns, 31 cells, clock -0.031 ns
     - +0.337 ns, 31 cells, 738 um, clock -0.071 ns
   * - Estimator accumulate, 59
     - as 55
     - +0.458 ns, 29 cells, clock -0.058 ns
     - +0.337 ns, 27 cells, 1,048 um, clock -0.168 ns
   * - Memory read, 55
     - +0.198 ns, macro and 2 cells
     - +0.647 ns, clock +0.590 ns
     - +0.373 ns, clock +0.483 ns
   * - Memory read, 59
     - as 55
     - +0.627 ns, clock +0.575 ns
     - +0.412 ns, clock +0.422 ns
   * - LMS multiply-accumulate, 55
     - +0.429 ns, 30 cells, 691 um
     - +0.416 ns, 28 cells, clock -0.031 ns
     - +0.347 ns, 26 cells, 1,281 um, clock -0.061 ns
   * - LMS multiply-accumulate, 59
     - as 55
     - +0.492 ns, 29 cells, clock -0.014 ns
     - +0.357 ns, 24 cells, 912 um, clock -0.029 ns
   * - Clock gate enable, 55
     - +2.349 ns, 12 cells
     - +1.034 ns, 13 cells, clock -0.843 ns
     - +0.478 ns, 13 cells, clock -0.866 ns
   * - Clock gate enable, 59
     - as 55
     - +1.207 ns, 10 cells, clock -0.812 ns
     - +0.425 ns, 10 cells, clock -0.816 ns

Wire delay is 0.01 to 0.10 ns of every path; the wires act through the cell
delays they load. The memory read starts with the macro's 5.3 ns access,
and its read register takes the clock 0.42 to 0.48 ns after the macro. The
capture gate enable loses about 0.8 ns to the early gate clock. No class fell
under the +0.1 ns aim, so no RTL changed and no area or power went to a
timing fix. With the parasitics of sign-off run 22 the classes read +0.415 ns
(estimator accumulate), +0.407 ns (memory read), +0.443 ns (LMS
multiply-accumulate) and +0.442 ns (clock gate enable), against +0.443,
+0.456 and +0.449 ns for 4.0 at 6.94 ns, and sign-off's worst ``func`` setup
path is an input, ``fb_in_data[7]`` to ``u_capture.fb_word[7]``, at
+0.403 ns.

Wire and power
--------------

``make report-wire`` splits the routed wire by net class and by the unit of
each net's driver. Release 4.0 carried 106,745 um more wire than 3.0, spread
over scan (+33.9k um), the memory nets (+31.9k), the nets inside units
(+23.1k) and those between units (+13.4k). Its estimator stood west in the
channel, 83% of its area west of the middle, although 203 of its 245 nets to
the memories go to FB0 and FB1 in the east. In 5.0 every engine stands on the
side of its data, the estimator 27% west with 166 of its 208 memory nets
east, and the wire is back to 3.0's length.

.. list-table::
   :header-rows: 1

   * - Class (um)
     - 3.0 (run 49)
     - 4.0 (run 54)
     - 5.0 (run 59)
   * - Clock
     - 88,296
     - 92,124
     - 86,364
   * - Scan
     - 103,440
     - 137,350
     - 115,575
   * - Pass-through
     - 133,923
     - 138,689
     - 145,561
   * - Memory
     - 333,206
     - 365,083
     - 323,698
   * - Inside one unit
     - 1,272,348
     - 1,295,433
     - 1,314,547
   * - Between units
     - 415,250
     - 428,672
     - 371,310
   * - Total
     - 2,608,021
     - 2,714,766
     - 2,608,090

The workload draws 45.785 mW at 6.51 ns against 43.216 mW at 6.94 ns. The
flow's own power report (``make report-power-flow``), which reads the RTL's
register activity and propagates it through the logic, gives 54.199 mW at
6.51 ns and 50.965 mW at 6.94 ns on the 5.0 layout; its combinational share is
18.9 mW against sign-off's 8.9 mW. Scaled by its ratio to sign-off (1.184),
the 6.94 ns figure is 43.0 mW, and sign-off's figure scaled by the period is
42.95 mW. Per
clock that is 298.1 pJ against 299.9 pJ, 0.6% less, with 1.25 mW more in the
registers and 0.69 mW more in the SRAMs at the higher rate and 0.29 mW more
in the clock network.

Congestion
----------

``make report-congestion`` now splits the overflow by layer. The corridor and
register column of 4.0 carried 297 and 290 tracks, none of them on Metal5:
Metal5 runs east to west there, and the pass-through crosses north to south
on Metal2 and Metal4. The grid's via stacks under the TopMetal1 straps take a
third of the corridor's Metal2 and Metal4 tracks, and the pass-through uses
most of what is left. Without the grid the corridor's 4.0 overflow would be
40 and 32 tracks on the two layers, without the pass-through's wires 2 and 0.

.. list-table::
   :header-rows: 1

   * - Region, tracks
     - 4.0 (run 54)
     - 5.0 (run 55)
     - 5.0 (run 59)
   * - Channel
     - 991
     - 593
     - 154
   * - Corridor, Metal2 and Metal4
     - 297, 155 and 142
     - 141
     - 205, 111 and 94
   * - Register column, Metal2 and Metal4
     - 290, 133 and 153
     - 136
     - 163, 87 and 76
   * - Passage between the lower SRAMs
     - 214
     - 0
     - 0
   * - All, edges and tracks
     - 1,274 and 2,049
     - 665 and 883
     - 300 and 544

Release 4.0 against 5.0
-----------------------

Figures are sign-off's (runs 20 and 22) unless a project check is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0
     - 5.0
   * - ``clk`` period
     - 6.94 ns
     - 6.51 ns
   * - Setup, func and shift at slow
     - +0.443 and +0.564 ns
     - +0.403 and +0.596 ns
   * - Hold at fast, both modes
     - +0.068 ns
     - +0.061 ns
   * - Cell area, placed cells
     - 496,567 um2, 31,960
     - 499,987 um2, 32,204
   * - Cells added by layout (``make report-added``)
     - 5,699, 52,741 um2
     - 5,808, 54,142 um2
   * - Of them repair buffers (rebuffer, fanout, max_cap, load_slew)
     - 3,107
     - 3,238
   * - Of them hold buffers
     - 80
     - 41
   * - Clock tree cells
     - 599
     - 613
   * - Power, workload at typical
     - 43.216 mW
     - 45.785 mW
   * - Registers, SRAMs, clock network, logic, added cells
     - 19.02, 10.52, 5.13, 4.82, 3.70 mW
     - 20.27, 11.21, 5.42, 5.13, 3.73 mW
   * - ``clk`` mean insertion and skew at slow (``make check-clocks``)
     - 1.347 and 0.195 ns
     - 1.319 and 0.149 ns
   * - SRAM clock advance at slow
     - 0.562 to 0.570 ns
     - 0.556 to 0.564 ns
   * - Leaves north, south and east or west of the lower row
     - 229, 175 and 82
     - 236, 165 and 89
   * - Widest leaf by side, between two registers
     - 158.2, 258.4 and 145.1 um
     - 177.5, 168.2 and 129.2 um
   * - Liberty ``clk`` insertion at slow, minimum and maximum
     - 0.65 and 1.32 ns
     - 0.63 and 1.26 ns
   * - Global-route overflow, edges and tracks
     - 1,274 and 2,049
     - 300 and 544
   * - Routed wire
     - 2,714,770 um
     - 2,608,090 um
   * - Static IR drop, VDD and VSS
     - 0.056% and 0.046%
     - 0.077% and 0.054%
   * - Spares, reach to a flop and to a gate group
     - 616 in 43 groups, 93.0 and 90.7 um
     - 618 in 43 groups, 93.0 and 94.4 um
   * - Utilization (``make check-floorplan``)
     - 52.9%
     - 53.2%

Rebuilds
--------

The clean checkout of 9baa3e6 rebuilt the 4.0 final DEF, MD5
777453f8bc70278e4f668c10af468067 (``make base`` of that commit). ``make
base`` of the design commit rebuilt the 5.0 final DEF,
8669934d3d16e489df7ca9de6a1a64cf, the start of the next metal-only change.

Not run or not traced
---------------------

- The read-register gates were not priced again on the 5.0 layout; the
  specification gives the 4.0 figures.
- The per-layer split of the overflow by the grid and the pass-through
  recomputes each edge with the routes unchanged; it does not route again.
- The wire's unit is taken from instance names, and the read-pair
  multiplexers that synthesis merged into the top module are traced through.
