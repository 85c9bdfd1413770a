Release 3.0
===========

This record describes release 3.0, built by flow runs 41 to 49 and read by
sign-off run 18 (commit a5e0b95), against release 2.2 (sign-off runs 16 and
17). Later layouts are described in the records of their releases.

Release 3.0 lays the 2.2 function out anew from the RTL, with every mask
new, at the outline, pins and pin order of 2.2. The clip flag and ``ID``
version 2 are synthesized instead of wired in spares. The ``clk`` skew,
0.265 ns in 2.2 against the specification's 0.25 ns, is fixed at its cause,
and ``make check-clocks`` now judges the clock budgets. The SRAM read
registers are clock-gated. The design commit's layout is flow run 49.

Flow runs
---------

Every run starts from synthesis of the 2.2 RTL, from run 46 on with the read
register gates. The figures are the flow's own: setup is its worst slack in
``func`` at the slow corner, and mean and skew are those of the ``clk``
registers at the slow corner from ``make check-clocks``, both on the flow's
extraction. Power is sign-off's power check alone (``--only power``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ns)
     - Mean, skew (ns)
     - Cell area (um2)
     - Power (mW)
   * - 41
     - sinks split by side, side buffers kept, leaves at most 100 um
     - +0.348
     - 1.399, 0.105
     - 496,131
     - not run
   * - 42
     - glue cells join the unit of most of their neighbours; tree evened
       out
     - +0.233
     - 1.402, 0.220
     - 496,844
     - not run
   * - 42, variant
     - side buffers taken out after the tree
     - +0.269
     - 1.314, 0.242
     - 494,997
     - not run
   * - 43
     - filter fenced in the band; side buffers taken out
     - +0.288
     - 1.246, 0.176
     - 497,755
     - not run
   * - 43, variant
     - no split, leaves at most 100 um
     - +0.034
     - 1.362, 0.222
     - 497,209
     - not run
   * - 44
     - a glue cell joins a unit only with more than half of the votes
     - +0.309
     - 1.305, 0.197
     - 501,146
     - 44.202
   * - 45
     - leaves at most 150 um
     - +0.320
     - 1.282, 0.174
     - 498,163
     - 43.432
   * - 45, variant
     - no bound on the leaf span
     - +0.310
     - 1.362, 0.239
     - 496,832
     - 43.477
   * - 46
     - SRAM read registers gated (RTL)
     - +0.222
     - 1.326, 0.230
     - 495,832
     - 42.613
   * - 47
     - joined tree evened out with a skew aim of 0.08 ns
     - +0.187
     - 1.325, 0.211
     - 495,790
     - not run
   * - 48
     - tree buffers that cross the row move to the passage
     - +0.270
     - 1.327, 0.183
     - 495,108
     - not run
   * - 49
     - spare groups aim at 90 um
     - +0.272
     - 1.295, 0.172
     - 496,561
     - see Sign-off

The worst setup endpoint of each run, as the final timing stage keeps it
(run 41 from ``make report-paths`` on its final layout, before the stage
kept them):

.. list-table::
   :header-rows: 1

   * - Run
     - Slack (ns)
     - Startpoint to endpoint
   * - 41
     - +0.348
     - ``u_delay_est.sign_negative[6]`` to ``u_delay_est.lag[5].accumulator[17]``
   * - 42
     - +0.233
     - ``u_lms.drain_tap[1]`` to ``u_lms.coefficient[0].weight[6]``
   * - 42, variant
     - +0.269
     - ``u_lms.valid_2`` to ``u_lms.datapath_gate`` (gate enable)
   * - 43
     - +0.288
     - ``u_lms.phase[3].phase_sample[9]`` to ``u_lms.multiply_accumulate.phase[3].phase_product[21]``
   * - 43, variant
     - +0.034
     - ``tx_in_data[1]`` to ``u_fir.port_data[1]``
   * - 44
     - +0.309
     - ``u_lms.multiply_accumulate.phase[3].phase_product[11]`` to ``u_lms.multiply_accumulate.sum[31]``
   * - 45
     - +0.320
     - ``u_lms.phase[0].phase_sample[9]`` to ``u_lms.multiply_accumulate.phase[0].phase_product[21]``
   * - 45, variant
     - +0.310
     - ``u_lms.valid_2`` to ``u_lms.datapath_gate`` (gate enable)
   * - 46
     - +0.222
     - ``u_lms.valid_3`` to ``u_lms.phase[0].phase_sample[3]``
   * - 47
     - +0.187
     - ``u_sram_fb1.u_macro/A_DOUT[2]`` to ``u_sram_fb1.rdata[2]``
   * - 48
     - +0.270
     - ``fb_in_data[11]`` to ``u_capture.fb_word[11]``
   * - 49
     - +0.272
     - ``u_delay_est.sign_negative[7]`` to ``u_delay_est.lag[1].accumulator[21]``

The worst endpoint moves between the LMS, the estimator, the memory read and
the ports from run to run, mostly within 0.15 ns. The variant of run 43,
without the split, came within 0.034 ns on a transmit port path; the
reason was not traced.

Runs 44 to 46 show how much the clock tree weighs in power: the leaf bound of
100 um made 686 clock buffers and 44.20 mW, and 150 um about 600 buffers and
43.43 mW. Run 44's area, 501,146 um2, was over the 500,000 um2 goal.

The clock tree at its cause
---------------------------

In 2.1 and 2.2 a leaf below the lower SRAM row clocked read-strip registers
above it, which the clock stage gave buffers of their own, and those five
registers arrived one stage after the rest. The tree builder clusters leaves
by distance alone, so the fix is to give it each side's sinks alone. Run 41
put a buffer at the middle of each side's sinks before the tree: no leaf
crossed the row, and the skew fell to 0.105 ns, but every register gained a
stage and the mean insertion delay rose to 1.399 ns, against the 1.4 ns
budget. Run 42 confirmed it at 1.402 ns.

Taking the side buffers out after the tree is built keeps each side's leaves
and saves the stage (run 42 variant, 1.314 ns), but the builder had balanced
the sides through buffers of different delay. Three more causes of skew came
out one at a time:

- Filter cells of phase 0 spilled round the row's ends into the channel, and
  the bank gate's tree reached them from a buffer above the row, 0.1 ns late
  (run 42). The filter is now fenced in the band during global placement
  (run 43).
- The side that lost the faster side buffer came about 0.09 ns late at the
  tree stage. The joined tree is evened out once (run 47), which took the
  estimated skew from 0.202 to 0.125 ns.
- The routed skew still read 0.211 ns. The south half arrived late: its
  branch buffer stood in the channel, and its wire ran 872 um through the
  passage where the placement estimate saw 380 um straight across the row.
  Such a buffer now moves to the passage's south mouth (run 48, 0.183 ns).

The leaves span at most 150 um. Without a bound the sparse registers of the
gated groups made leaves up to 744 um wide and the skew 0.239 ns (run 45
variant), and at 100 um the extra leaves cost 0.77 mW (run 44).

.. list-table::
   :header-rows: 1

   * - Clock tree of run 49, ``func``, slow corner
     - Figure
   * - Leaves north, south and east of the lower row
     - 219, 167 and 83
   * - Leaves driving registers on both sides of the row
     - 0
   * - Largest leaf span
     - 209.1 um (``clknet_leaf_15_clknet_side_north25276``)
   * - Skew after the tree, placement estimates
     - 0.177 ns (mean 1.269 ns)
   * - Skew routed, the flow's extraction
     - 0.172 ns (mean 1.295 ns)
   * - Skew routed, sign-off's parasitics
     - 0.169 ns (mean 1.288 ns)
   * - Skew at the fast corner, sign-off's parasitics
     - 0.070 ns (mean 0.559 ns)
   * - SRAM clock advance, sign-off's parasitics
     - 0.526 to 0.553 ns

``make check-clocks`` now fails above a budget. On the 2.2 layout it failed
on the skew (0.265 ns against 0.25 ns) and passed every other figure, and
``make check-clocks-fault`` failed it on run 49 with a skew budget of
0.05 ns.

Glue cells and the detour
-------------------------

Release 2.0 found the router taking an estimator net round a Metal4 column,
606 um for a box of 158 um, and left it. In run 41 a search for two- and
three-pin nets over 200 um routed far beyond their bounding box found the
worst detours of the layout on the read select of the memory pairs, which
synthesis leaves outside every unit. The 2.0 net has no counterpart of the
same name, so whether it had this cause was not traced. Of the 701 cells at the top level, 379
stood south of the lower SRAM row, because none of them belonged to the
channel's fence, which is closed to other cells during global placement. A
net from a read register at y = 561 um to a select gate at y = 413 um routed
1,286 um for a bounding box of 162 um.

Each glue cell now joins the fence of the unit that more than half of its
neighbours belong to. With a plain plurality (run 42) the gates that zero a
transmit sample for both the filter and the capture went to the channel, and
their wires to the filter's port registers went round the row, up to
1,274 um for a box of 179 um (run 43). With the majority rule they stay
free and stand at the passage (run 44). On run 49 no estimator net
over 200 um routes more than 1.35 times its bounding box (2.2:
``u_delay_est.tx_en_2``, 2.0 times). The nets that remain far over their box
run between the band and the channel, which have to pass the row. Global
routing leaves 1,917 gcell edges over the adjusted capacity, all with free
tracks, against about 1,130 in 2.1; the tightest spot is the passage between
the lower SRAMs, at 130% of what the router can fill, and detailed routing
ends with 0 violations.

SRAM read registers
-------------------

A monitor outside the bench counted the macro reads of the workload run from
the enable and write pins: 32.9% of the 12,107 cycles on TX0, 33.8% on FB0,
49.4% on TX1 and 50.7% on FB1. From the Liberty clock-pin energy of the read
flops and their own leaf buffers the gates were worth about 0.50 mW net, and
0.67 mW by the power check's arithmetic on the 2.2 layout. Run 46 read
42.61 mW against 43.43 mW in run 45, with the same flow.

Worst paths by class
--------------------

``make report-paths`` with sign-off's parasitics read the 20 worst setup
paths of ``func`` at slow on the final layouts of 2.2 (sign-off run 17's
parasitics) and 3.0 (sign-off run 18's). The window read class holds the
paths into the register file's read data; its worst 3.0 path is a register
read-back from the bridge's held address, and its worst capture-memory path
has +1.557 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - 2.2: paths of the 20, worst slack
     - 3.0: paths of the 20, worst slack
   * - Window read into ``rsp_rdata``
     - 8, +0.170 ns
     - 0, +1.153 ns
   * - Estimator accumulate
     - 10, +0.398 ns
     - 11, +0.384 ns
   * - Memory read, macro to read register
     - 0, over +0.558 ns
     - 3, +0.522 ns
   * - Other
     - 2, +0.256 ns (the 2.2 clip flag in a spare flop)
     - 6, +0.493 ns (LMS multiply-accumulate)

The window read paths of 2.2 ran from ``u_capture.tx_read_2`` through the
pair select, which stood south of the lower SRAM row, to the register file
above it. With the select in the channel they gained about 1 ns, which is
the detour and the buffering it needed. The estimator's accumulate, now the
worst class, moved by 14 ps and was not worked on. Its paths pass 28 to 35
cells inside the estimator, whose fence and placement are those of 2.2.

Worst endpoints of run 49 as the flow keeps them
(``build/flow/reports/6_final.worst_paths.txt``, the flow's extraction):

::

    0.272  u_delay_est.sign_negative[7]$_DFFE_PP0P_/Q -> u_delay_est.lag[1].accumulator[21]$_DFFE_PP0P_/D
    0.350  u_delay_est.feedback[12]$_DFFE_PP0P_/Q -> u_delay_est.lag[0].accumulator[21]$_DFFE_PP0P_/D
    0.353  u_delay_est.feedback[12]$_DFFE_PP0P_/Q -> u_delay_est.lag[0].accumulator[22]$_DFFE_PP0P_/D

Sign-off
--------

Sign-off run 18, a clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of
design commit a5e0b95, rebuilt the flow from synthesis and gave the final
DEF the MD5 1e838eb6602d5a73bde1897a8078660f, equal to flow run 49's.
``[frozen]`` has nothing to compare and reads N/A, and ``levels`` has no
hardened block. Before the commit, ``make signoff`` on the working tree had
passed every check but ``record``, which then still held the figures of 2.2
(power 42.73 against 43.68 mW, setup +0.384 against +0.172 ns, wire
5.3% longer).

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       13 of 13 items passed
    figures: cell_area_um2=4.9656e+05 power_mw=42.732 setup_slack_ns=0.38369 hold_slack_ns=0.065867

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2 (sign-off run 16)
     - 3.0 (sign-off run 18)
   * - Placed cells, cell area
     - 31,837, 496,516 um2
     - 31,797, 496,560 um2
   * - Power, workload at typical
     - 43.68 mW
     - 42.73 mW
   * - of which registers, clock network, SRAMs
     - 19.02, 5.54, 10.50 mW
     - 18.73, 5.13, 10.51 mW
   * - of which logic, added cells, spares, fill
     - 4.70, 3.86, 0.013, 0.041 mW
     - 4.77, 3.56, 0.000, 0.041 mW
   * - Setup slack at slow, func and shift
     - +0.172 and +0.779 ns
     - +0.384 and +0.899 ns
   * - Hold slack at fast, func and shift
     - +0.072 ns
     - +0.066 ns
   * - ``clk`` insertion at slow, mean and range (``make check-clocks``)
     - 1.224 ns, 1.142 to 1.407 ns
     - 1.295 ns, 1.189 to 1.360 ns
   * - ``clk`` skew at slow, flow's and sign-off's parasitics
     - 0.265 ns, not read
     - 0.172 ns, 0.169 ns
   * - Port register farthest from the register mean, slow
     - 0.181 ns
     - 0.106 ns (sign-off: 0.105 ns)
   * - SRAM clock advance at slow
     - 0.557 to 0.572 ns
     - 0.535 to 0.559 ns
   * - Clock tree buffers, clock gates
     - 558, 20
     - 592, 24
   * - Static IR drop, VDD and VSS
     - 0.041% and 0.101%
     - 0.046% and 0.083%
   * - DRC, LVS, antennas
     - 0 markers (862 rules), 10 of 10, 0
     - 0 markers (862 rules), 10 of 10, 0
   * - Spare groups and cells, used
     - 40 and 577, 24 used
     - 43 and 616, none used
   * - Largest distance to a spare flop left, to a gate group
     - 148.3 um, 96.6 um
     - 94.6 um, 91.3 um
   * - Scan chains on ``clk``
     - 413, 413, 412, 412, 412, 413, 412, 412
     - 413, 413, 413, 413, 412, 413, 413, 413
   * - Worst path class, slow
     - window read, +0.170 ns
     - estimator accumulate, +0.384 ns

Release 2.2 still builds
------------------------

A clean checkout of 2.2's design commit, 2b44e81, ran ``make eco`` at the
start of this work: ``make base`` laid the committed 2.1 netlist out with
the MD5 of 2.1 (d039937d754565f3314a2774fa02b8ab), and the change gave the
final DEF the MD5 b185f22fa89e1d705d5cd8fc1200ab1b, that of 2.2. The 3.0
tree drops the 2.1 netlist and the change scripts, which that commit keeps.

Not checked
-----------

- The read-register gates were priced and measured on the workload run
  alone, which runs no delay search; a search reads the memories more often.
- The worst-path classes are sorted by endpoint and startpoint names, not by
  a reading of each path.
- The glue cells' votes count neighbours on nets of up to 16 pins; a cell
  whose nets are all larger stays free.
