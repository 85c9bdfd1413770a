Release 1.1 area and power recovery
===================================

This record describes release 1.1, built by flow runs 12 to 16 and read by
sign-off runs 7 and 8 (commits 42d9597 and 66ceaab), against release 1.0
(sign-off runs 5 and 6). Later layouts are described in the records of their
releases.

Release 1.1 keeps the function, the outline and the pins of release 1.0 and
takes out the cells that sign-off does not need. Sign-off run 8, a
clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of commit 66ceaab,
gave SIGNOFF PASS with 30 checks passed and every project check passing.
Sign-off run 7 had passed the same way on the first 1.1 layout (commit
42d9597), whose 50 ps hold margin at the ports left +0.031 ns in sign-off.
The 1.0 figures are from sign-off run 5 (commit bcffded), whose layout run 6
rebuilt byte for byte.

Cause
-----

Release 1.0 repaired placement, the clock tree and global routing under the
layout tool's sign-off aim. Its crosstalk term asks repair to sharpen slow
edges and cut long nets, which no Liberty limit and no sign-off check asks
for. At placement the design had 115 slew, 282 fanout and 11 capacitance
violations and 131 long wires, and repair inserted 4,734 buffers (+9.3% of
the area). Setup repair then rebuilt logic and buffered paths against a
timing about 0.65 ns more pessimistic than sign-off's, and global-route hold
repair padded 609 ends against the aim's early-edge term. ``make
report-added`` counts the result on the 1.0 layout (record "Cells added by
layout"): 10,986 added cells of 108,612 um2, of which ``load_slew``,
``remap`` and ``rebuffer`` alone held 69,743 um2 and 5.9 mW of the
workload's power.

Changes
-------

- Every layout stage reads plain timing. The estimates at placement and
  global routing follow the kit's extraction rules, since the wire values
  alone read long nets at half their extracted capacitance. Global-route
  setup then reads 0.21 ns better than the routed design (+0.333 against
  +0.124 ns), where the wire values alone read 0.71 ns better.
- Global placement packs to 75% density in place of 62%. Global-route wire
  length falls from 3.06 to 2.82 m. At 85% global routing overflowed near the
  channel and the power rose again (41.78 mW).
- Global route recovers power on paths with more than 0.35 ns of setup slack.
- Each reset synchronizer's bypass mux drives a balanced buffer tree built at
  placement. The core reset reaches its 2,632 pins through 5 levels of
  buffers, and the two trees hold 412 buffers of 6,142 um2, all of them
  dont_touch.
- Input-port registers keep a 70 ps hold margin at global routing and in the
  ECO.
- Decoupling cells fill the empty row space before detailed routing.

Taking the 1,469 ``rebuffer`` and ``load_slew`` buffers of placement and the
clock stage out before global-route repair was tried on commit 5a6b8cd.
Repair put 753 buffers back, and the result was 209 um2 and 0.04 mW smaller
(sign-off's power check with ``--only``), so the flow does not do it.

The record "Filter placement" tried two guides that spread the filter over
the south band. Both lengthened the filter's own wires and raised the power,
so the filter is placed freely.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 5)
     - 1.1 (run 8)
   * - Placed cells
     - 34,209
     - 29,330
   * - Cell area
     - 510,073 um2
     - 459,446 um2
   * - Utilization at the fixed outline (target 53%)
     - 51.8%
     - 48.5%
   * - Added cells and their area
     - 10,986, 108,612 um2
     - 5,374, 50,649 um2
   * - ``load_slew``, ``remap``, ``rebuffer``
     - 27,396, 22,731, 19,616 um2
     - 2,030, 3,206, 8,237 um2
   * - ``hold`` cells
     - 814
     - 54, and 54 memory and 90 port delay cells
   * - Clock tree buffers
     - 551, 11,405 um2
     - 546, 10,460 um2
   * - Routed wire length
     - 2.554 m
     - 2.228 m
   * - Wire capacitance at typical
     - 456.9 pF
     - 392.8 pF
   * - Power, workload at typical
     - 44.05 mW
     - 41.68 mW
   * - Setup slack, func at slow
     - +0.863 ns
     - +0.272 ns
   * - Setup slack, shift at slow
     - +2.260 ns
     - +0.920 ns
   * - Hold slack at fast
     - +0.059 ns
     - +0.048 ns
   * - Clock insertion delay at slow, skew
     - 1.28 ns, 0.218 ns
     - 1.35 ns, 0.134 ns
   * - Port-register skew at slow
     - 0.095 ns
     - 0.062 ns
   * - Core reset distribution
     - 18 to 20 repair buffers deep
     - 5 levels, balanced
   * - Recovery at slow (sign-off's worst)
     - +1.613 ns, through the reset chain
     - +1.918 ns, ``rst_n`` to the synchronizer
   * - Removal at fast (sign-off's worst)
     - +0.371 ns
     - +0.570 ns
   * - Static IR drop, VDD and VSS
     - 0.037% and 0.070%
     - 0.060% and 0.101%
   * - DRC, LVS, antennas
     - 0, 10 of 10, 0
     - 0 (main and extra rules), 10 of 10, 0

The flow's ``make report-paths`` reads the worst recovery through the new
reset tree at +4.33 ns (1.0: +1.53 ns through 20 stages) and removal at
+0.61 ns. Setup binds on the delay estimator's accumulators at +0.166 ns in
the flow, which reads this path 0.11 ns more pessimistic than sign-off.

Power by group, in mW, from sign-off's per-instance table regrouped by
``make report-power-split``:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 (run 6)
     - 1.1 (run 8)
   * - Clock network
     - 5.44
     - 5.25
   * - Registers
     - 16.29
     - 18.07
   * - Synthesized logic
     - 4.08
     - 4.55
   * - Added cells
     - 7.67
     - 3.19
   * - SRAM macros
     - 10.57
     - 10.57
   * - Decoupling and fill (leakage)
     - 0
     - 0.04
   * - Total
     - 44.05
     - 41.68

The registers and the logic drive the long nets themselves now, so the
switching of those nets moves from the removed buffers to them. The
registers' internal power is unchanged (14.76 and 14.78 mW). By unit the
filter fell from 10.79 to 10.46 mW, the LMS from 7.58 to 7.19 mW and the
delay estimator from 1.11 to 0.75 mW.

Decoupling
----------

Release 1.0 had no decoupling cells, because the kit's decap cells placed
after routing had broken rule M1.b (Metal1 space, 0.18 um) against the
router's wires. Release 1.1 fills the empty row space with them before
detailed routing, so the router keeps clear of their Metal1, and plain
filler takes the gaps under four sites. The final layout holds 52,473
``sg13g2_decap_8`` and 3,509 ``sg13g2_decap_4`` (691,900 um2). ``make
report-decap`` simulates each cell with the kit's typical models at 1.2 V
and 25 C: 35.5 fF and 17.9 fF, 1.92 nF in all. Their leakage adds 0.043 mW
to the workload's power.

Sign-off runs 7 and 8 ran rule M1.b over the whole layout and wrote no
marker for it (``drc/back.log`` and ``back.lyrdb`` of run 8):

::

    Memory Usage (1425084K) : Executing rule M1.b
    PASS  drc          3 of 3 items passed, 1506 s

Findings
--------

Power of the SRAMs is access energy. Each macro takes 38 to 55 pJ a read or
write and 0.3 pJ a clock when idle, and the capture and engines enable a
macro only in the cycles that read or write it, so nothing is left to gate
there. The SRAM read registers (192 flops) take the macro output every clock.
A clock gate on them would save at most about 0.6 mW: the flop's clock pin
takes 0.021 pJ a clock in the typical Liberty when its data does not change,
3.1 uW at 144 MHz, and the gate must still pass the clocks after each read.
It needs an RTL change, which no failing figure asks for.

The hold slack at the ports was +0.051 ns in the flow and +0.031 ns in
sign-off on the first 1.1 layout (run 7, ``rp_in_data[18]``). The two timers
count the port delay from different registers near the mean clock arrival,
which lay 20 ps apart there, against 16 ps in 1.0. With a 70 ps margin the
flow reads +0.070 ns and sign-off +0.048 ns (run 8, ``rp_in_data[11]``).

The scan chains were stitched by location, not by clock-tree leaf. In 1.0,
238 hold cells stood on scan data inputs. Under plain timing none does, so
the chains keep their order.

The static IR drop rose from 0.070% to 0.100% on VSS. Its worst point is an
output buffer at the east edge (``output362``, 1.2 mV), which drives a longer
wire now that no repair buffer stands behind it.

Release 1.0
-----------

Release 1.0 still builds as it did. A clean checkout of commit 9b574a4, rebuilt
by ``make final`` with the same tools, gave the final DEF of sign-off runs 5
and 6 (MD5 e00bf8c11c95478682039dc75779da40) in 3.7 minutes.

What was not run
----------------

The density rules were not run, the block has no metal fill, and the SRAMs
are black boxes in DRC and LVS, as in 1.0. The guided filter placements ran
once each with the placer's default seed.
