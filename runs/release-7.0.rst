Release 7.0
===========

Release 7.0 holds ``peq`` laid out again under the specification's port loading rule and
``peq14`` of release 6.0, unchanged. This record sets ``peq`` 7.0 (flow run 68, design commit
295c163, sign-off run 32) beside ``peq`` 5.0 (flow run 59, sign-off run 22). Both come from
the same netlist, outline and floorplan; the record "Port loading of peq" gives the choice
of cells, the west-edge column and the runs that led to run 68. The clean-checkout layout of
sign-off run 32 is run 68's byte for byte (final DEF 0fe38aa9).

Timing
------

Worst setup slack of each class at slow with the flow's extraction (``make report-classes``
on each final layout), and sign-off's figures:

.. list-table::
   :header-rows: 1

   * - ns
     - ``peq`` 7.0
     - ``peq`` 5.0
   * - Estimator accumulate
     - +0.311
     - +0.337
   * - Memory read
     - +0.386
     - +0.412
   * - LMS multiply-accumulate
     - +0.362
     - +0.357
   * - Clock gate enable
     - +0.477
     - +0.425
   * - Any path
     - +0.311
     - +0.337
   * - Sign-off setup, func and shift at slow
     - +0.384, +0.746 (run 32)
     - +0.403, +0.596 (run 22)
   * - Sign-off hold at fast
     - +0.056 (run 32)
     - +0.061 (run 22)

Sign-off's worst setup path of 7.0 in ``func`` is a memory read, ``u_sram_tx0`` ``A_DOUT[44]``
to ``u_sram_tx0.rdata[44]``, and its worst hold a scan input at fast,
``u_delay_est.sign_negative[4]`` to the SCD pin of ``u_lms.coefficient[2].weight[10]``.

Worst slack of each port group with the flow's extraction (``make report-port-timing``),
setup at slow and hold at fast, in ns:

.. list-table::
   :header-rows: 1

   * - Group
     - ``peq`` 7.0 (run 68)
     - ``peq`` 5.0 (run 59)
   * - ``tx_in``, ``fb_in``, ``rp_in`` setup
     - +0.649, +1.893, +1.614
     - +0.716, +0.364, +1.737
   * - ``tx_in``, ``fb_in``, ``rp_in`` hold
     - +0.186, +0.109, +0.102
     - +0.310, +0.103, +0.059
   * - APB inputs, ``scan_in`` setup / hold
     - +12.024 / +0.133, +1.755 / +0.112
     - +9.190 / +0.177, +0.856 / +0.074
   * - ``tx_out``, ``rp_out`` setup / hold
     - +1.031 / +0.153, +1.759 / +0.133
     - +0.895 / +0.158, +1.105 / +0.182
   * - APB outputs, ``scan_out`` setup / hold
     - +13.541 / +0.159, +1.073 / +0.166
     - +13.191 / +0.203, +0.920 / +0.244

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure (``make check-clocks`` at slow)
     - ``peq`` 7.0
     - ``peq`` 5.0
   * - Register insertion, mean
     - 1.271 ns
     - 1.319 ns
   * - Skew between registers
     - 0.159 ns
     - 0.149 ns
   * - SRAM advance
     - 0.570 to 0.577 ns
     - 0.556 to 0.564 ns
   * - Root of the ``clk`` tree
     - at the pin, 15.9 um from it
     - in the middle of the sinks
   * - Leaves over 130 um, widest
     - 9, 211.5 um
     - 6, 178 um
   * - Leaves across a memory row
     - 0
     - 0

Power, area and wire
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``peq`` 7.0
     - ``peq`` 5.0
   * - Power at 6.51 ns, typical, workload (sign-off)
     - 46.07 mW (run 32)
     - 45.78 mW (run 22)
   * - Clock network, registers, logic, SRAMs (mW)
     - 5.42, 20.11, 9.34, 11.21
     - 5.42, 20.27, 8.89, 11.21
   * - Power at 6.51 and 6.94 ns, ``make report-power-timer``
     - 46.14 and 43.29 mW (run 68)
     - 45.83 and 43.01 mW (5.0's rebuilt layout)
   * - Power at 6.51 ns, flow (``report-power-flow``)
     - 41.09 mW
     - 40.78 mW
   * - Standard-cell area, placed cells
     - 502,612 um2, 32,548 (run 32)
     - 499,987 um2, 32,204 (run 22)
   * - Utilization
     - 53.3%
     - 53.2%
   * - Routed wire
     - 2,566,519 um
     - 2,608,090 um
   * - Global-route overflow, all with free tracks
     - 110 tracks on 100 edges
     - 544 tracks on 300 edges
   * - Spare cells, groups; register to spare flop, to gate group
     - 669 in 47; 88.6 um, 89.2 um
     - 618 in 43; 93.0 um, 94.4 um
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.090% and 0.031% (run 32)
     - 0.077% and 0.054% (run 22)
   * - Largest signal pin load, ``clk`` pin load (slow)
     - 0.0082 pF (``scan_in``), 0.0184 pF
     - 0.385 pF (``fb_in_data[32]``), 0.139 pF
   * - DRC, LVS, antennas
     - 0 markers (862 rules), 10 of 10, 0 (run 32)
     - 0 markers (862 rules), 10 of 10, 0 (run 22)

Release 7.0 draws 0.28 mW more than 5.0 at 6.51 ns, in the logic, since the block's own
buffers now switch about 17 pF of input wire that the chip's drivers switched; the register
power falls by 0.16 mW. The cell area grows by 2,625 um2 against sign-off's figure of 5.0
(2,810 um2 against the same count of the layout, which leaves 5.0's 185 um2 of antenna diodes
out), and leaves 2,388 um2 under the 505,000 um2 goal. The worst IR drop now lies at the ``clk``
root in the west-edge column, the strongest cell in the block, 1.08 mV on ``VDD``.

Runs
----

- Flow runs 66 to 69 lay ``peq`` out again under the rule (record "Port loading of peq").
- Sign-off run 31, the clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of commit
  55b9303, gave SIGNOFF PASS with 31 checks passed (frozen, levels and record not applicable)
  in 42 minutes with the project checks, with the final DEF 0fe38aa929fe67ca698dca3cc6658bdb and GDS
  3203f72e0afbc2b6e8014d6a2f69bdeb. Of the project's checks after it, every one passed but
  ``scan-shift-release50``, which read its clock gate model from a folder named after a
  commit: ``scripts/ports.mk`` had taken the names ``RELEASE50`` and ``RELEASE50_MODELS`` of
  the release 5.0 benches for release 5.0's commit and models. Commit 295c163 gives them names
  of their own and changes no layout file; ``make netlist-checks`` then passed on run 31's
  checkout (scan shift, four-state, equivalence and the release 5.0 scan bench).
- Sign-off run 32, the clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of the design
  commit 295c163, gave SIGNOFF PASS with 31 checks passed and every project check passing
  in 40 minutes, with the same final DEF and GDS as run 31 and the same figures. It wrote the
  ``peq`` rows of ``runs/signoff.csv``. ``make base`` and ``make DESIGN=peq14 base`` on a
  clean checkout of 295c163 rebuilt 0fe38aa9 and 26148d4a.
- Sign-off runs 33 and 34, the clean-checkout ``make DESIGN=peq14 signoff
  SIGNOFF_ARGS=--release`` and ``make signoff SIGNOFF_ARGS=--release`` of the release commit
  07e001f, side by side: SIGNOFF PASS with 32 checks passed, record 19 of 19 and every
  project check passing, in 31 and 30 minutes. ``peq14`` rebuilt release 6.0's final DEF
  26148d4a and GDS d783188a byte for byte, and ``peq`` release 7.0's 0fe38aa9 and 3203f72e.
- ``make ci`` from fresh clones with an empty HOME printed ``ci: 15 passed, 0 failed`` on
  295c163 (12.8 minutes, beside run 32) and on 07e001f (11.6 minutes, on its own).
