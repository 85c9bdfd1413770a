Hanoi-PEQ release notes
=======================

Release 1.0
-----------

Release 1.0 is the first hand-off of Hanoi-PEQ to chip integration. It is
commit 9b574a4. A clean checkout of that commit, rebuilt and judged by ``make
signoff SIGNOFF_ARGS=--release`` (sign-off run 6), gave SIGNOFF PASS under the
release bars, and every project check in the same command passed. Its design
files are those of commit bcffded, whose clean-checkout ``make signoff
SIGNOFF_ARGS=--record`` (sign-off run 5) gave SIGNOFF PASS with the figures
below and wrote ``runs/signoff.csv``. The two runs built the same final
layout.

The release contains:

- the RTL of ``peq_top`` at TAPS = 7, unchanged since the RTL freeze at
  commit 7041305, with the reference model and the testbench,
- the constraints of ``func`` and ``shift``,
- the flow from synthesis to GDS, with its floorplan, power grid, scan,
  clock tree, routing and ECO stages,
- the hand-off views, built by ``make views``: GDS, LEF, Liberty at slow and
  fast, the final netlist, SPEF at slow and fast, the SDC of each mode and the
  return-path pin order, of which the LEF, the Liberty models, the SDCs and
  the pin order are committed in ``views/``,
- the specification, the interface, the design review, the integration notes
  and the run records.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at slow
     - +0.863 ns
   * - Setup slack, shift at slow
     - +2.260 ns
   * - Hold slack, fast, both modes
     - +0.059 ns
   * - Clock insertion delay, ``clk`` at slow, mean of the registers
     - 1.28 ns
   * - Clock skew and port-register skew at slow
     - 0.218 ns and 0.095 ns
   * - Placed cells and cell area
     - 34,209 and 510,073 um2
   * - Utilization
     - 51.8%
   * - Power, workload at typical
     - 44.1 mW
   * - Static IR drop, VDD and VSS
     - 0.037% and 0.070%
   * - DRC, LVS, antennas
     - 0 markers, 10 of 10 items, 0 violations

Changes since the RTL freeze
----------------------------

The RTL has not changed since commit 7041305. The implementation changed as
follows, each with its record in ``runs/``.

- The clock tree is built without a fixed buffer distance. Its mean insertion
  delay at slow fell from 3.00 to 1.28 ns, from 21 to 23 levels to 5 to 6, and
  the SRAM clock advance is derived anew at 0.55 ns (record "Clock tree").
- The ECO, the final timing, the clock check and the views read plain timing,
  and the extraction takes the technology LEF's via resistance. The flow's
  final timing now lies within 76 ps of sign-off's (record "Flow and sign-off
  timing").
- The shift constraints hold both resets inactive, in place of four
  exceptions that covered 2,677 reset pins (record "Timing exceptions by
  mode").
- The views are marked as generated, committed, compared with a rebuild by
  sign-off, and read back by ``make check-views`` (record "Hand-off views").
- New reports: worst paths by group, exceptions by mode, cell area by
  floorplan region, and a layout picture with each unit in its own colour.

What was not run or is estimated
--------------------------------

- The release run checks the kit's main DRC rules only, as sign-off does for
  a release over 10,000 cells. The extra rules passed on the same layout in
  sign-off runs 4 and 5.
- The kit's density rules were not run, and the block has no metal fill.
- The SRAM macros are black boxes in DRC and LVS.
- The static IR drop holds every TopMetal1 strap at an ideal supply, so the
  chip's own drop down to the pins adds to it.
- The power figure is for the workload test at the typical corner, with
  activity from a simulation without cell delays, so glitch power is left out.
- The SRAMs' fast Liberty model is at -55 C beside the cells' -40 C corner.
- The Liberty models of the block hold no derate.
- Equivalence is a full proof except for 270 of 10,698 compare points in the
  delay estimator's accumulators, which rest on 20,000 random cycles.
- Three mutants survive that no legal stimulus reaches (record "Bench, coverage and mutants").
