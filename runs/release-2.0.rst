Release 2.0 at eight taps
=========================

This record describes release 2.0, built by flow runs 17 to 20 and read by
sign-off runs 10 and 11 (commits 81a5bd0 and 82cc6c5), against release 1.1
(sign-off run 8). Later layouts are described in the records of their
releases.

Release 2.0 builds the filter with TAPS = 8 at the outline, pins, clocks,
modes and port budgets of release 1.0. Sign-off run 11, a clean-checkout
``make signoff SIGNOFF_ARGS=--record`` of commit 82cc6c5, gave SIGNOFF PASS
with 30 checks passed and every project check passing. The 1.1 figures are
from sign-off run 8 (commit 66ceaab).

Cause
-----

Release 1.1 no longer adds the repair buffers that the first trial counted,
so at TAPS 7 its layout held 29,330 placed cells, 8.3% below the planned
32,000. TAPS 8 was taken through the final layout with the 1.1 flow
unchanged (run 17) and placed 31,182 cells, 818 below the plan, which is
less than half a tap's cells, so TAPS 9 could not lie nearer (record "Trial
size"). TAPS is therefore 8.

Changes
-------

- ``peq_top`` sets TAPS to 8. No other RTL changed. The filter, the LMS and
  the register file take TAPS as a parameter, and ``ID`` reads 0x5045_0108.
- The channel between the memory rows is held at release 1.0's 349.8 um
  (run 18). The floorplan sized it from the netlist, and the larger LMS asked
  for 357.0 um, which moved the lower memory row and 90 pin shapes on the
  west edge by two rows. ``make check-pins`` failed on run 17 and passes
  since.
- The clock stage trims the memory clock advance by the drive of the branch
  buffers (run 19). Each delay cell it could add moved the advance by
  0.15 ns or more, so it added none, and the routed advance was 0.67 to
  0.69 ns against the 0.55 ns aim.
- The clock stage moves the root of the ``clk`` tree to the mouth of the
  passage between the lower memories (run 20). The tree builder had put it
  inside the channel at (804, 639) um. The branches to the filter band ran
  round the lower memory row, and once routed their 2,075 sinks arrived 0.1
  to 0.15 ns after the channel's, which raised the mean insertion to
  1.37 ns and the skew to 0.234 ns in sign-off run 10.
- A settling-time testbench (``make bench-settle``, in CI) checks continuous
  mode at SETTLE 0, 1, 2, 21, 32 and 255.
- The placement timing report lists the worst path into each filter stage,
  the path record adds the memory paths, and the region report gives the
  filter's position by thirds of the band and by phase.

The filter at eight taps
------------------------

Every filter flop still drives 19 loads or fewer (``make check-fanout`` on
the final layout, 1,238 filter flops). The operand copies x(p,k) and the
four phase banks give each added tap flops of its own, so no existing flop
gains a load. The worst flops are digits of the phase-0 bank, whose 19 loads
are 15 partial-product inputs, 3 inputs of the ``ACTIVE`` read-back and one
scan data input, as at TAPS 7. No buffers were added for fanout.

The testbench measures a filter latency of 5 cycles on each of the four
phases, the pass-through 2 cycles and the LMS 256 cycles a tap, 2,048 an
update. The 33-row adder trees were judged at placement, before routing
(``make timing``, report ``3_3_detail_func.filter.rpt``):

::

    stage    ends    worst  startpoint -> endpoint
    F1        320    4.941  u_fir.operand[2]$_DFF_PP0_/Q -> u_fir.operand[42]$_DFF_PP0_/D
    banks     400    2.261  u_lms.coefficient[1].shadow[7]$_DFFE_PP0P_/Q -> u_fir.phases[1].u_bank.negative_count[3]$_DFF_PP0_/D
    F2        256    1.601  u_fir.phases[0].u_bank.select_one[30]$_DFF_PP0_/Q -> u_fir.phases[0].u_phase.u_tree.cut_rows[4]$_DFF_PP0_/D
    F3        136    4.313  u_fir.phases[0].u_phase.u_tree.cut_rows[4]$_DFF_PP0_/Q -> u_fir.phases[0].u_phase.u_tree.last_rows[4]$_DFF_PP0_/D
    F4         40    1.081  u_fir.phases[0].u_phase.u_tree.last_rows[4]$_DFF_PP0_/Q -> u_fir.phases[0].u_phase.result[1]$_DFF_PP0_/D
    F5         41    5.586  u_fir.phases[2].u_phase.result[6]$_DFF_PP0_/Q -> u_fir.out_data[26]$_DFF_PP0_/D

The tree stage F2 keeps 1.60 ns and the final add F4 1.08 ns at the slow
corner with ideal clocks. The whole design read +0.674 ns at placement and
+0.363 ns after global-route repair, so detailed routing started with timing
met.

Floorplan
---------

The filter fills the middle and east thirds of the south band (83,802 and
103,793 um2) and leaves the west third under TX1 empty. Its phases stand
side by side, phase 3 in the west (x 655 to 825 um) to phase 0 in the
north-east (x 1,050 to 1,330 um), not in the stacked strips that the plan
drew. The pulls recorded in "Filter placement" explain it, and a fence over
the whole band had cost 1.9 mW, so the specification's region table now
describes this layout, and ``make report-regions`` and the layout picture
``peq_final.png`` show the same.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, sign-off run 8
     - 2.0, sign-off run 11
   * - TAPS
     - 7
     - 8
   * - Placed cells
     - 29,330
     - 31,061
   * - Cell area (goal at most 485,000 for 1.1, 500,000 for 2.0)
     - 459,446 um2
     - 485,615 um2
   * - Utilization at the fixed outline (target 53%)
     - 48.5%
     - 50.2%
   * - Workload power, typical (goal at most 42.0 for 1.1, 44.0 for 2.0)
     - 41.68 mW
     - 43.31 mW
   * - Setup, ``func`` at slow
     - +0.272 ns
     - +0.211 ns
   * - Setup, ``shift`` at slow
     - +0.920 ns
     - +0.922 ns
   * - Hold, fast, both modes
     - +0.048 ns
     - +0.067 ns
   * - Clock insertion delay at slow (budget 1.4 ns)
     - 1.35 ns
     - 1.24 ns
   * - Clock skew (budget 0.25 ns), port register skew
     - 0.134 ns, 0.062 ns
     - 0.200 ns, 0.110 ns
   * - SRAM clock advance at slow (aim 0.55 ns)
     - 0.65 to 0.66 ns
     - 0.55 to 0.56 ns
   * - Routed wire
     - 2.228 m
     - 2.454 m
   * - Static IR drop, VDD and VSS
     - 0.060% and 0.101%
     - 0.042% and 0.098%
   * - DRC, LVS, antennas
     - 0 markers, 10 of 10, 0
     - 0 markers, 10 of 10, 0
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Largest filter fanout (limit 20)
     - 19
     - 19

The worst paths of run 11:

::

    setup/func/slow   +0.211 ns  u_delay_est.feedback[3]/Q to u_delay_est.lag[3].accumulator[21]/D
    setup/shift/slow  +0.922 ns  u_apb_bridge.u_apb.hold_wdata[0]/Q to u_lms.coefficient[7].shadow[6]/D
    hold/func/fast    +0.067 ns  u_fir.phases[3].u_bank.negative[4]/Q to u_fir.phases[0].u_bank.select_two[13]/SCD
    recovery/slow     +0.680 ns  rst_n to u_core_reset.second/RESET_B
    removal/fast      +0.556 ns  u_apb_reset.second/Q to u_apb_bridge.u_apb.prdata[8]/RESET_B

The setup path of ``func`` is the estimator's correlation accumulate, as in
1.1, with 6.2 ns of data through 24 cells. It lost about 90 ps from run 10
(+0.300 ns) when the clock root moved. The flow reads a clock skew of only
-0.02 ns on it, so most of the loss lies in the data path that repair rebuilt
after the tree, which was not analysed further. The ``shift`` path is the held APB write data into an
LMS coefficient under the 6.94 ns crossing bound, and the eighth coefficient
register lengthens its decode.

The workload's power by group and by unit (``make report-power-split`` on
runs 8 and 11):

.. list-table::
   :header-rows: 1

   * - Group or unit
     - 1.1 (mW)
     - 2.0 (mW)
   * - Clock network
     - 5.25
     - 5.32
   * - Registers
     - 18.07
     - 19.07
   * - Combinational logic
     - 4.55
     - 4.66
   * - Cells added by layout
     - 3.19
     - 3.72
   * - SRAM macros
     - 10.56
     - 10.50
   * - Fill and decap leakage
     - 0.04
     - 0.04
   * - Total
     - 41.68
     - 43.31
   * - ``u_fir``, filter
     - 10.46
     - 11.62
   * - ``u_lms``
     - 7.19
     - 7.65
   * - Clock tree, by unit
     - 5.20
     - 5.27
   * - Four SRAM wrappers with their read registers
     - 12.32
     - 12.24
   * - ``u_passthrough``
     - 2.94
     - 2.94
   * - ``u_delay_est``, ``u_capture``, ``u_regs`` and the rest
     - 3.53
     - 3.56
   * - Fill and decap cells, by unit
     - 0.04
     - 0.04

The eighth tap costs 1.63 mW, of which the filter takes 1.16 mW (its 124
added flops and one more multiplier and tree input in each phase) and the
LMS 0.46 mW. Power lies 0.69 mW under the 44.0 mW goal, and the filter and
the LMS take 44% of the total.

Failures seen
-------------

Each new guard was run on a bad input, and each run failed with exit status 1:

.. list-table::
   :header-rows: 1

   * - Bad input
     - What it printed
   * - Final database with the cells of ``u_fir.phases[3]`` renamed
     - ``report_regions: FAIL no filter cell of phase 3 (u_fir.phases[3]) is placed``
   * - Placed database with the operand copies renamed
     - ``report: no filter flop matches u_fir.operand*``
   * - Final database without its four macros
     - ``report_paths: FAIL no macro in 6_nomacro.odb``
   * - Copies of the RTL with the settle count, the update boundary or the
       SETTLE clamp moved by a cycle, and one with ``ID`` reading 0
     - ``BENCH FAIL`` from ``make bench-settle``, for instance ``SETTLE 21:
       loads 0 and 1 are 2049 cycles apart, not 2048``

Not checked
-----------

- TAPS 9 and 10 were not built, since the rule of the record excludes them.
- The settling testbench anchors its capture times on the first capture of
  a run starting in the cycle of update 0's first read, as the
  specification's timeline gives. A fault that moved every capture the same
  way against ``CYCLE`` would not show. It checks one capture a run, because
  updates hold the read pair while continuous mode runs, and it does not
  change SETTLE while CONT is set.
- The clock skew, 0.200 ns, is within its budget but higher than 1.1's. By
  unit mean, the filter's registers are clocked first and the register
  file's last, about 0.1 ns apart. No tree tap was tried for it.
