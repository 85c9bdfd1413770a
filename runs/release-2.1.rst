Release 2.1
===========

This record describes release 2.1, built by flow runs 21 to 35 and read by
sign-off runs 13 and 14 (commits 8fa5f21 and 3aefab8), against release 2.0
(sign-off run 11). Later layouts are described in the records of their
releases.

Release 2.1 adds a designed population of spare cells to the layout of
release 2.0, so that a late fix can be made in metal alone, and keeps the
RTL, the function, the outline, the pins, the clocks, the modes and the port
budgets of 2.0. It also mends the two timing regressions of 2.0 at their
causes. The design commit is 3aefab8 (flow run 35). Sign-off run 14, a
clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of it, is recorded in
``runs/signoff.csv`` and the record "Sign-off runs".

Spare population
----------------

Placement inserts 40 spare groups after global placement, where the
registers stand, and legalizes them with the rest. Each group holds one
``sg13g2_sdfrbpq_1`` (two in the 17 groups that serve 100 registers or
more), the nine gates ``inv_1``, ``nand2_1``, ``nor2_1``, ``a22oi_1``,
``a21oi_1``, ``o21ai_1``, ``xnor2_1``, ``mux2_1`` and ``buf_4``, and four tie
cells of at most 8 inputs each. Every input is tied, the flops' clocks
included, and every spare is marked against change. The group places come
from hexagonal lattices refined to the middle of the smallest circle round
their registers, the fewest that keep every register within 95 um, and a
group that falls in a fence joins it. The specification's section Spare
cells gives the contents and reasons.

``make report-spares`` on the final layout of run 35:

::

    report_spares: sg13g2_sdfrbpq_1       57     3619.7
    report_spares: total                 577     8627.5
    report_spares: memory channel       19    276     29
    report_spares: filter band          15    213     18
    report_spares: register column       6     88     10
    report_spares: Largest distance from a register to its nearest spare flop 97.5 um (u_fir.operand\[75\]$_DFF_PP0_)
    report_spares: Largest distance from a register to its nearest gate group 96.6 um (u_fir.operand\[268\]$_DFF_PP0_)
    report_spares: pass

Spares placed in a fence were first legalized out of it (run 21): the groups
at the pass-through strips moved about 60 um and the largest register
distance read 123 um. Joining the fence brought it to 95.3 um (run 22).

How the spare flops are clocked and scanned
-------------------------------------------

Four schemes were built, each through sign-off's placement, power, slack,
clocks and electrical checks:

.. list-table::
   :header-rows: 1

   * - Runs
     - Spare flops
     - Result
   * - 23 to 25
     - clock gate per group, hung on a built branch of the tree
     - run 24 put 29 gates behind the design's own clock gates, which
       ``make report-spares`` failed; on ungated branches (run 25) six gates
       reached 65 to 230 um and the spare flops' arrivals spread from 0.55
       to 1.44 ns
   * - 22, 26 to 28
     - clock gate per group on the tree, GATE tied low and SCE on
       ``scan_en``, flops spliced into the ``clk`` chains
     - sign-off run 13 (record run of 8fa5f21) failed ``constrained``: 40
       scan inputs after spare flops untimed, since the gate holds the
       flop's clock in functional mode
   * - 29
     - the same gates, flops off the chains
     - every check passed but power, 44.22 mW against the 44.0 mW goal; the
       40 gates' clock pins drew 0.09 mW and the tree's branches to them more
   * - 30 to 35
     - clocks, data and scan pins tied, no gate
     - 43.66 mW, the spares drawing 0.1 uW of leakage

The failing line of sign-off run 13:

::

    FAIL  constrained  17 of 19 items passed, 264 s
            fail endpoints/func: 40 endpoints are unconstrained: u_apb_bridge.u_core.response_rdata[12]$_DFFE_PP_/SCD, u_capture.fb_word[2]$_DFF_P_/SCD, ...

The flow's own timer read that input timed in ``shift`` (a 39.01 ns slack
from ``spare_17_sdfrbpq_1_1``), where sign-off did not.

With the tree rebuilt without spare sinks (run 30), a leaf below the lower
memory row clocked two read registers of FB1 above it, and their clock slew
read 171 ps at typical against sign-off's 150 ps. Moving such registers to
another leaf made loops when tree buffers moved too (run 31), clocked a port
register 0.69 ns early when registers could join upper branches (run 32),
and left the moved registers at 173 ps on their new leaves (run 34). The
clock stage now gives the registers that a leaf reaches across the row a
``sg13g2_buf_4`` beside them (run 35): three leaves and seven registers, with
the largest clock-pin slew at typical 68 ps. Those seven registers arrive one
stage late, at 1.37 to 1.41 ns against 1.14 to 1.28 ns for all others, and
the skew at slow is 0.27 ns, over the 0.25 ns budget.

Finding a: setup on the accumulate path
---------------------------------------

Release 2.0 read +0.211 ns in ``func`` at sign-off against +0.300 ns in
sign-off run 10 (commit 81a5bd0), on the delay estimator's accumulate. Both
commits were built again (flow runs 19 and 20; the rebuild of 82cc6c5 gave
its final DEF MD5 6d668956 again) and the path that lost most was compared
cell by cell, in the flow's own timing:

.. list-table::
   :header-rows: 1

   * - Cell on ``feedback[3]`` to ``lag[3].accumulator[21]``
     - Run 19 (81a5bd0)
     - Run 20 (82cc6c5, 2.0)
   * - ``feedback[3]`` flop, delay
     - 0.478 ns
     - 0.459 ns
   * - ``fanout25272``, master, delay, slew, load
     - buf_2, 0.412 ns, 0.325 ns, 0.122 pF
     - buf_1, 0.672 ns, 0.728 ns, 0.141 pF
   * - ``_4265_`` (a221oi_1), delay
     - 0.713 ns
     - 0.850 ns
   * - Cells 3 to 24, delay
     - 4.253 ns
     - 4.266 ns
   * - Data path, launch to D
     - 5.846 ns
     - 6.250 ns
   * - Launch and capture clock
     - 1.370 and 1.259 ns
     - 1.304 and 1.195 ns
   * - Slack
     - +0.538 ns
     - +0.132 ns

Every cell stands at the same place in both runs, and the clock move cost
the path 3 ps. The loss is the fanout buffer on the ``feedback`` bus, which
power recovery after global route took down to ``sg13g2_buf_1`` on a 539 um
net in run 20 and to ``sg13g2_buf_2`` in run 19. Cells 1 and 2 account for
0.397 ns of the 0.404 ns lost on the data path. Recovery judges on estimates
with the nominal wire capacitance, and the slow corner's extraction adds
12%, which cost the 177 accumulator endpoints 0.16 ns on average from global
route to the final layout. The two runs differ because the moved root
changed the arrivals that the clock stage's setup repair saw, and recovery
then spent slack differently.

Recovery now stops at 0.5 ns of setup slack instead of 0.35 ns. On 82cc6c5
that alone gave +0.204 ns (flow) on the accumulate group. On the spare
layout of run 22 it raised the sign-off setup slack from +0.230 to +0.305 ns
at the same power, 43.89 mW (run 26). A second loss in 2.0, the global
router's detour of ``u_delay_est._3073_`` (606 um against 158 um) through a
full Metal4 column over the estimator, was found but not fixed.

Finding b: clock skew
---------------------

In release 2.0 the east first branch ``clkbuf_leaf_4_clk`` in the channel
carried all 280 register-file flops and one load below the lower memory row,
the phase-0 bank gate of the filter. That wire ran round the end of FB1, the
net routed 1,199 um, and the register file arrived 0.1 ns after the filter
(1.387 against 1.282 ns by unit mean at slow). The placement estimates saw
only 36 ps of it.

The clock stage now moves any load of a first branch that lies across the
lower row from its driver to the nearest first branch on its own side, and
sizes a branch that gained loads up to ``sg13g2_buf_16``. On 82cc6c5 the move
alone brought the skew from 0.199 to 0.126 ns (flow). On the spare layout of
run 26 the rule moved a level-2 buffer and the same bank gate onto the
filter's ``sg13g2_buf_8`` branch; without the size-up the skew rose to
0.239 ns at sign-off (run 27), with it it fell to 0.159 ns (run 28). In the
final layout the first-branch rule holds, and the skew of 0.27 ns comes from
the read-strip buffers above, not from a first branch.

2.0 to 2.1
----------

Figures of sign-off run 14 and the flow's reports on run 35.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (sign-off run 11)
     - 2.1 (sign-off run 14)
   * - Placed cells, of which spare
     - 31,061, none
     - 31,837, 577
   * - Cell area, of which spare
     - 485,615 um2
     - 496,516 um2, 8,628 um2
   * - Utilization
     - 50.2%
     - 51.0%
   * - Power, workload at typical
     - 43.31 mW
     - 43.66 mW
   * - Setup slack, func and shift at slow
     - +0.211 and +0.922 ns
     - +0.172 and +0.782 ns
   * - Hold slack, fast
     - +0.067 ns
     - +0.072 ns
   * - Clock insertion at slow, skew (flow's clock check)
     - 1.25 ns, 0.20 ns
     - 1.22 ns, 0.27 ns
   * - Static IR drop, VDD and VSS
     - 0.042% and 0.098%
     - 0.041% and 0.101%
   * - Routed wire
     - 2.45 m
     - 2.47 m

Power by group (``make report-power-split``):

.. list-table::
   :header-rows: 1

   * - Group
     - 2.0 (mW)
     - 2.1 (mW)
   * - Clock network
     - 5.32
     - 5.54
   * - Registers
     - 19.07
     - 19.02
   * - Combinational logic
     - 4.66
     - 4.70
   * - Spare cells
     -
     - 0.0001
   * - Cells added by layout
     - 3.72
     - 3.86
   * - SRAM macros
     - 10.50
     - 10.50
   * - Total
     - 43.31
     - 43.66

Power lies 0.34 mW under the 44.0 mW goal, and the cell area 3,484 um2 under
the 500,000 um2 goal.

Flow runs of this release
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells, area (um2)
     - Setup (flow), sign-off
     - Power, and what failed
   * - 21
     - 40 groups, fences closed to them
     - 31,739, 495,870
     - +0.270
     - not run
   * - 22
     - groups join fences, commit 76cabf0
     - 31,617, 495,340
     - +0.131, +0.230
     - 43.89 mW
   * - 23
     - spare gates hung on built branches
     - 31,726, 496,209
     - +0.070, +0.159
     - 43.74 mW
   * - 24
     - the same, reach measured to a branch's pins, commit 349ad61
     - 31,849, 497,715
     - +0.333, +0.401
     - 43.86 mW, report-spares
   * - 25
     - ungated branches only
     - 31,684, 495,651
     - +0.106
     - not run
   * - 26
     - run 22 with recovery to 0.5 ns
     - 31,624, 495,571
     - +0.224, +0.305
     - 43.89 mW
   * - 27
     - run 26 with the first-branch rule
     - 31,709, 497,938
     - +0.499, +0.566
     - 43.97 mW, skew 0.239 ns
   * - 28
     - with the size-up, commit 8fa5f21
     - 31,735, 496,238
     - +0.248, +0.326
     - 43.91 mW; sign-off run 13 failed constrained
   * - 29
     - spare flops off the chains
     - 31,856, 498,247
     - +0.031, +0.126
     - 44.22 mW
   * - 30
     - spare clocks tied, no gates
     - 31,856, 497,860
     - +0.257, +0.323
     - 43.77 mW, clock slew 171 ps
   * - 31
     - leaf moves, tree buffers too
     - 31,789, 493,676
     - +0.200
     - loops
   * - 32
     - leaf moves of registers and gates
     - 31,851, 496,191
     - +0.264, +0.335
     - 43.65 mW, port skew 0.686 ns
   * - 33
     - leaf moves between leaves with gates
     - 32,123, 498,105
     - +0.156, +0.174
     - 43.88 mW, skew 1.15 ns (flow)
   * - 34
     - leaf moves between register leaves
     - 31,871, 496,273
     - +0.361, +0.454
     - 43.69 mW, clock slew 173 ps
   * - 35
     - buffer beside the registers across the row, commit 3aefab8
     - 31,837, 496,516
     - +0.091, +0.172
     - 43.66 mW, skew 0.27 ns (flow)

Runs 22 and 28 were each built twice, in different folders, and gave the
same final DEF (MD5 f0535ec2 and 785b6f7a). Run 35's final DEF has MD5
d039937d754565f3314a2774fa02b8ab.

Metal-only comparison
---------------------

Sign-off's ``[frozen]`` check was run on the layout of run 28 from a
configuration outside the repository that named an altered copy of its final
DEF as ``start``, with ``keep`` set to ``base_layers``, ``pins``,
``pin_order`` and ``outline`` and ``layers`` to ``TopMetal1``. With the
routing of the spare net ``spare_00_clock`` removed from the start it passed
(5 of 5 items). With ``spare_00_inv_1_1`` moved by one site in the start it
failed:

::

    FAIL  frozen       4 of 5 items passed, 74 s
            fail base_layers: 2 changes: spare_00_inv_1_1 (sg13g2_inv_1 gone from 1014.72 90.72 MX), spare_00_inv_1_1 (sg13g2_inv_1 new at 1014.24 90.72 MX)

The final DEF itself as ``start`` is refused ("frozen.start is the final
layout itself"). It was not repeated on run 35, and no metal-only change
was made.

Failures seen
-------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - What it printed
   * - Final layout with a spare NAND resized, a spare AOI removed and a
       spare buffer driving an OAI input (``make report-spares-fault``)
     - ``report_spares: FAIL spare_00_nand2_1_1 was resized from
       sg13g2_nand2_1 to sg13g2_nand2_2``, ``... was removed``, ``... is not
       tied by a tie cell of its group``, ``... drives spare_00_o21ai_1_1/B1``
   * - Run 24's layout, spare gates behind design clock gates
     - ``report_spares: FAIL spare_00_slgcp_1_1/CLK comes from
       u_fir.phases\[1\].u_bank.u_gate.u_cell/GCLK, not from clk``
   * - RTL copy with the sequencer's capture start one cycle late
       (``make bench-settle-fault``)
     - ``BENCH FAIL SETTLE 21: capture 1 begins on stimulus word 521, 1 from
       word 520 of cycle 473``, while the 2.0 bench passed it in full
   * - A patch that changes a comment only, given to ``make
       bench-settle-fault``
     - ``bench-settle-fault: FAIL, the bench passed on the fault``

Not checked and open
--------------------

- The ``clk`` skew, 0.27 ns at slow, is over the specification's 0.25 ns
  budget. Hanging the read-strip buffers one level higher in the tree would
  remove their extra stage, and was not built.
- No metal-only change was made on the layout, so the spares were not used
  in a fix. Only the ``[frozen]`` comparison was tried, on run 28.
- The router's detour over the estimator (finding a's second loss) stays.
- The spare flops' clock and reset are tied. A fix that needs a register
  must reach a ``clk`` leaf and a leaf of the core reset tree, which was not
  measured group by group.
