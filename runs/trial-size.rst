Trial size
==========

This record describes the trial placements at TAPS 6 to 10, made before flow
run 1 (row "Trial, TAPS 8" of the run table), and the TAPS 8 trial of flow
run 17, which set TAPS for release 2.0. Later layouts are described in the
records of their releases.

The first full netlist was synthesized and placed on the first floorplan at
every legal tap count, to choose TAPS from the placed cell count. The flow was
the one of the placement stage, with scan flops and port buffers, before the
clock tree.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Placed cells
     - Difference from 32,000
   * - 6
     - 29,398
     - -8.1%
   * - 7
     - 30,927
     - -3.4%
   * - 8
     - 33,184
     - +3.7%
   * - 9
     - 35,366
     - +10.5%
   * - 10
     - 37,141
     - +16.1%

At TAPS 8 synthesis gave 27,290 cells and 3,374 flops, and placement 33,184
cells and 500,110 um2 with a functional setup WNS of +0.198 ns at the slow
corner. TAPS 7 and 8 lie about equally near the plan at placement, but the
clock tree, hold repair and the memory clock branch add cells to both. TAPS 7
was chosen, and the final layout holds 34,771 cells (run 9).

The count moves with flow settings as much as with TAPS. The same TAPS 8
netlist placed at 30,633 cells without the router's timing aim, so the choice
rests on the flow as it is kept, not on the netlist alone.

Trial at release 2.0
--------------------

Release 1.1 changed the flow so that it no longer adds the repair that the
first trial counted, and at TAPS 7 the final layout came to 29,330 placed
cells, 8.3% below the plan. TAPS 8 was therefore taken through the final
layout with the flow of release 1.1 unchanged, and both layouts were read by
sign-off (placement, power, slack and clocks). Only the TAPS parameter
differed between the two.

.. list-table::
   :header-rows: 1

   * - Figure
     - TAPS 7, sign-off run 8
     - TAPS 8, trial run 17
   * - Placed cells
     - 29,330
     - 31,182
   * - Difference from 32,000
     - -2,670 (-8.3%)
     - -818 (-2.6%)
   * - Cell area
     - 459,446 um2
     - 487,199 um2
   * - Utilization at the fixed outline (target 53%)
     - 48.5%
     - 50.4%
   * - Workload power, typical corner
     - 41.68 mW
     - 43.75 mW
   * - Setup, ``func``, slow corner
     - +0.272 ns
     - +0.276 ns
   * - Setup, ``shift``, slow corner
     - +0.920 ns
     - +0.311 ns
   * - Hold, worst of modes and corners
     - +0.048 ns
     - +0.060 ns

TAPS 8 lies nearest the planned 32,000 placed cells. It is 818 cells below
the plan, less than half a tap's cells (about 1,100 at this flow), so TAPS 9
cannot lie nearer and was not tried. TAPS is set to 8 for release 2.0.

The trial's floorplan sized the channel between the memory rows from the
netlist, and the larger LMS widened it by 7.2 um, which moved the lower row
and the west-edge pins by two rows. Release 2.0 holds the channel at release
1.0's 349.8 um instead (run 18), which keeps every pin in place and gives
31,050 placed cells. The released layout, with its clock root moved, holds
31,061 (run 20, record "Release 2.0 at eight taps"). The shift-mode slack of
the trial is the bound on the held APB address into the LMS weights, which
the eighth tap lengthens, and it varies with placement between 0.3 and
1.5 ns.
