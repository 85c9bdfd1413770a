Trial size
==========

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
