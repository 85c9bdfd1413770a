Global route: the memory sandwich
=================================

This record describes flow runs 1 to 6, the global routes made before the
first route to GDS and before release 1.0. Later layouts are described in
the record "Sign-off runs" and in the records of their releases.

The first routed attempt at TAPS 8 overflowed at global route and missed
setup by 23 ns. The lower memory row blocks Metal1 to Metal4 from the west
core edge to x = 1,213 um, and 478 nets had pins on both sides of it: the LMS
had 3,671 of its 5,534 cells south of the row, the register file 666. The
worst net, with one load, ran up the west edge, along the north edge and
round the east end (0.78 pF, 7.7 ns of wire).

::

    GR after repair: WNS -23.260 ns, TNS -2719.45 ns, hold -3.104 ns
    overflow: 6123 gcell edges over the adjusted capacity by 11467 tracks
    wire length 4.26 m against 2.28 m HPWL

Layer adjustments alone were tried on the same placement and were not the
cause (flat 0.30 gave -27.9 ns, 0.5/0.3/0.15 gave -17.7 ns, flat 0.05 gave
-15.3 ns). The fixes then went in one cause at a time, each judged at global
route:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - GR WNS (ns)
     - Overflow
   * - 1
     - first floorplan, TAPS 8
     - -23.26
     - 6,123 edges over
   * - 2
     - TAPS 7; engines fenced into the channel and the register file under
       the APB pins during global placement
     - -13.25
     - 15% of the die, 202% at the west end of the lower row
   * - 3
     - sandwich 40 um off the west edge, 40 um between the memories of a row
     - -3.83
     - 9%, 319% in the middle passage, filled with cells
   * - 4
     - placement blockages over both passages
     - -3.50 after repair
     - 3%, 152%
   * - 5
     - passages of 20 um west and 60 um middle
     - -2.75
     - 14%, 282% in the west passage (reverted to 40 and 40)
   * - 6
     - high-fanout trees parted at the lower row (one buffer on each side);
       scan chains ordered zone by zone
     - +0.177 after repair
     - 1,447 edges over the adjusted capacity, none over the raw one

In run 6 the nets crossing the lower row fell from 593 to about 150 (63
shadow coefficients, 41 control nets, 27 scan hops, 16 filter to register
file). The nets parted were the core reset (1,517 loads north and 1,113
south), ``scan_en`` (2,117 and 1,119), two enable nets and ``tx_in_valid``.

In run 4 the clock latency at the filter flops grew from 2.74 ns to 3.60 ns
on the routes, because the tree nets detoured round the row, which broke port
budgets and hold. In the later runs the tree branches first at (872, 412) um,
south-east of the die centre at (771, 514) um and below the sandwich.
