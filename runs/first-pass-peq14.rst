First pass of peq14
===================

This record describes the first full layout of the derivative ``peq14``
(flow run 63) and its sign-off. The RTL is that of commit 4440401, the
floorplan the ``edge_rows`` arrangement of the record "Derivative
floorplan", at the outline that commit 1143280 fixes at the RTL freeze (272
rows of 3,242 sites, die 1576.32 x 1050.84 um). The flow is the one of
release 5.0 with the derivative's own settings, floorplan and pin order, at
8 threads, from synthesis to the routed ECO, GDS and views in about four
minutes. Its final DEF has the MD5 768164a93186426b38aed32fd51632b2 and its
GDS b4dfe95b76d2e2b9a655f8c3dcd128a6, and the clean checkout of sign-off run
26 rebuilt both byte for byte.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow's own timing, ``func`` at slow unless named)
   * - Synthesis
     - 28,731 cells, 3,488 registers; the estimate meets 6.51 ns with
       0.13 ns to spare
   * - Scan
     - 8 ``clk`` chains of 426 or 427 flops and one ``pclk`` chain of 78
   * - Placement
     - 32,253 cells, 502,074 um2, 51.9%; setup +0.230 ns (limit about
       -0.33 ns, 5% of the period), ``shift`` +0.443 ns
   * - Clock tree
     - register latency 1.222 ns mean, skew 0.110 ns, memory advance
       0.551 ns; setup +0.645 ns, hold +0.028 ns
   * - Global route
     - 151 overflow tracks on 105 edges (release 5.0: 544 on 300), all with
       free tracks; setup +0.516 ns, hold +0.067 ns after repair
   * - Detailed route
     - 0 router violations, 0 antenna violations
   * - Routed ECO
     - setup +0.331 ns, hold +0.071 ns, 0 slew, capacitance and fanout
       violations, 56 nets changed in one round
   * - Final
     - 33,362 cells, 516,142 um2, utilization 52.8%; 674 spares in 47
       groups; wire 2,383,769 um (release 5.0: 2,608,090)

The overflow at global routing lies in the channel between the memory rows
(87 tracks, near (860, 652) um, where the filter meets the estimator) and in
the corridor (48 tracks, 25 on Metal2 and 23 on Metal4, against 111 and 94
in release 5.0).

Path classes
------------

``make report-classes`` on the three stages, slack in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Placement
     - Global route
     - Final (flow)
     - Release 5.0 final
   * - Estimator accumulate
     - +0.293
     - +0.478
     - +0.371
     - +0.337
   * - Memory read
     - +0.200
     - +0.434
     - +0.451
     - +0.412
   * - LMS multiply-accumulate
     - +0.272
     - +0.523
     - +0.331
     - +0.357
   * - Clock gate enable
     - +2.070
     - +0.925
     - +0.448
     - +0.425

The LMS product, the longest path at synthesis (-0.725 ns before repair,
record "Derivative trial size"), ends 0.026 ns short of release 5.0's class
slack, so no RTL split was needed, and every register-visible time of the
specification stands.

Sign-off
--------

The first ``signoff run signoff/peq14.toml``, in every mode, on the working
tree with this layout (sign-off run 24), passed 29 checks and failed two:

::

  ERROR faults       12 of 13 items passed, 295 s
          error version_one: patch exited with 1: 1 out of 1 hunk FAILED
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for peq14: run once with --record, and commit it
  SIGNOFF FAIL peq14 (not signed off): 29 passed; failed: faults, record

The planted fault ``version_one`` still named release 5.0's constant line
for the ID version, which the RTL now chooses by the feedback width, so the
patch no longer applied; it was rewritten to set the version to 1 in both
configurations (commit 8229fae). The record check needs a ``peq14`` row in
the run table, which only a ``--record`` run writes. The clean-checkout
``make DESIGN=peq14 signoff SIGNOFF_ARGS=--record`` of commit 8229fae
(sign-off run 26) rebuilt the same final DEF and GDS, took 44 minutes, and
passed every check, with the same figures:

::

  PASS  faults       13 of 13 items passed, 95 s
  SIGNOFF PASS peq14: 30 passed; not applicable: frozen, rebuilt, levels, record
  check_pins: PASS, 437 pins on their edges and layers in the table's order, 97 pairs at equal places
  check_floorplan: 77 passed, 0 failed
  signoff: every check passed

It wrote the ``peq14`` rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``peq14``, sign-off runs 24 and 26
     - Limit
     - ``peq`` 5.0, sign-off run 22
   * - Setup, ``func`` at slow
     - +0.433 ns (``u_delay_est.feedback[28]`` to
       ``u_delay_est.lag[0].accumulator[24]``)
     - >= 0
     - +0.403 ns
   * - Setup, ``shift`` at slow
     - +0.758 ns
     - >= 0
     - +0.596 ns
   * - Hold at fast, every mode
     - +0.067 ns (``rp_in_data[53]``)
     - >= 0
     - +0.061 ns
   * - Power, workload at typical
     - 46.72 mW: SRAMs 12.96, registers 20.05, clock 5.66, logic 8.05
     - at most 50.0 mW
     - 45.79 mW (SRAMs 11.21)
   * - Cell area
     - 516,142 um2
     - at most 546,000 um2
     - 499,987 um2
   * - Die
     - 1,656,460 um2
     - at most 1,693,000 um2
     - 1,527,939 um2
   * - Static IR drop
     - 0.054% VDD, 0.078% VSS
     - 3%
     - 0.077%, 0.054%
   * - DRC, LVS, antennas
     - 0 markers (862 rules), pass, 0
     - clean
     - the same
   * - Coverage, mutants
     - 100% and 100%; 29 of 30 and 19 of 20
     - 90%; 26 of 30 and 14 of 20
     - the same

The SRAM power rose 1.75 mW over release 5.0, against the 1.8 mW that the
limit allows for the 256x64 macros' higher energy, and the logic, registers
and clock together stayed within 5.0's. The synthesized netlist's
equivalence with the RTL rests on 20,000 random cycles for 297 of 11,636
compare points in the estimator's 24-bit accumulators (5.0: 270 of 11,187),
as sign-off's ``rtl`` check notes; the project's ``make equivalence`` proves
the placed netlist equal to the RTL.

Project checks
--------------

- ``make check-clocks``: ``clk`` mean insertion 1.249 ns (budget 1.4),
  skew 0.146 ns (0.25), port register 0.077 ns from the mean, SRAM advance
  0.570 to 0.579 ns in the band of 0.50 to 0.60 ns, at slow in ``func``.
  In run 26 the check judged leaves against the lower memory row only,
  which stands on the core's south edge here, while the bridge band stands
  above the north row. It now judges every memory row (commit after run 26,
  the same layout): 0 leaves across either row in every mode and corner,
  and ``make check-clocks-row-fault`` sees it fail on a copy of the final
  layout with one register of a leaf moved above the north row
  (``clknet_leaf_0_u_regs__0003_``). Five branch nets above the leaves
  cross the north row through the passages, as planned. 17 leaves are wider than the builder's 130 um, the widest a pair of
  estimator registers 248 um apart (236.9 um in a straight line), whose
  arrivals lie within 0.001 ns.
- ``make report-spares``: 674 spares in 47 groups, none used, every
  register within 94.6 um of a spare flop and 93.1 um of a gate group.
- ``make DESIGN=peq14 check-pins``: 437 signal pins on their edges and
  layers in the specification's order, 97 return-path pairs at equal x.
- ``make DESIGN=peq14 check-views``: pass. The Liberty models read input
  setup at most 0.10 ns worse than flat timing on ``fb_in_data`` at slow
  (release 5.0: 0.29 ns), for the cause given in the integration notes.
  The feedback input buffers stand 287 to 971 um east of their pins
  (median 793 um) and 15 to 425 um from the registers they drive, the
  transmit ones 19 to 611 um from their pins. ``scan_in[0]`` has the
  largest difference, 0.13 ns, on a 1,420 um wire.
- Read-register gates, priced on this layout at 6.51 ns (``make activity``,
  ``make report-read-power``): in a search window of 2,065 edges TX1 and
  FB1 are read in 96.5% and 99.2% of cycles, and the gates save 0.285,
  0.377, 0.001 and -0.007 mW on TX0, FB0, TX1 and FB1, 0.657 mW net. The
  workload saves 0.733 mW and the whole manual run 1.175 mW (5.0 at
  6.51 ns: 0.587, 0.673 and 1.081 mW). Each FB gate drives 56 registers.

Pending list
------------

Every failure of sign-off run 24 had its cause in the configuration and a
planted fault, not in the layout, and both were mended before run 26. Run 26
left nothing failing, so ``signoff/pending`` is empty for ``peq14`` as for
``peq``, and the first pass misses no target.

Not done or open
----------------

- This is the derivative's first pass. Its hand-off (committed views with a
  ``[[rebuilt]]`` check, integration notes, release notes and a release run)
  follows with its closure.
- The input buffers of ``fb_in_data`` stand up to 971 um from their pins,
  as in release 5.0, since nothing in the placement holds port buffers at
  their pins.
- 17 clock leaves are wider than 130 um; none was split.
- IR with ideal supplies on every TopMetal1 strap; no density check or
  fill; the SRAMs are black boxes to DRC and LVS; the SRAM fast model is at
  -55 C.
