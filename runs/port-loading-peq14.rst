Port loading of peq14
=====================

This record covers release 6.0 of ``peq14``. It compares the first pass (flow run 63,
commit 8229fae, sign-off run 26) with the layout that puts a cell at every pin (flow run 65,
design commit 3460de3, sign-off run 28). Both layouts come from the same RTL, outline and
floorplan. Run 64 was a first try of the rule that was not kept.

In the first pass the place stage buffered each port with whatever cell repair chose and let
global placement put the buffer beside its loads. The feedback input buffers stood 287 to
1,028 um from their pins, ``scan_in[0]``'s 1,339 um, and the Liberty models gave each input
pin its whole wire (up to 0.291 pF on ``scan_in``, 0.225 pF on ``fb_in_data``). The chip's
driver is then timed into a lumped load, and the load moves with every layout.

Design
------

The design description of ``peq14`` sets the flow's port loading to ``cells_at_pins``, which
``peq`` leaves unset, so ``peq`` still rebuilds release 5.0's final DEF 8669934d (``make
base`` on the working tree of the change, and sign-off run 30). In the place stage every port buffer becomes an
``sg13g2_buf_4`` before global placement. It is placed on the free site nearest its pin and
held there (FIRM, do-not-touch, with the net between pin and cell). ``sg13g2_buf_4`` is the
strongest buffer whose input (3.5 fF) leaves room for the wire within 0.010 pF.
``sg13g2_buf_8`` takes 8.0 fF. Repair buffers the long wire behind the input cell as it
buffered the port net before. The unread inputs (``paddr[1:0]``, ``pwdata[31:24]``) no longer
get a buffer that drives nothing.

The clock ports drive their tree's root, an ``sg13g2_buf_16``, at the pin. Run 64 put a
second ``sg13g2_buf_16`` at each clock pin ahead of the root that the tree builder leaves in
the middle of the sinks. That cost a buffer stage and the wire to the middle. The register
latency at the clock stage rose from 1.222 ns (run 63) to 1.387 ns, with 1.4 ns allowed.
``pclk``'s buffer found a free site only 35 um from its pin (0.0238 pF at fast). Run 65
keeps the site nearest each clock pin free with a placement blockage from the place stage.
The clock stage then moves the tree's own root there, and the memory branch hangs on the
root's output. The register latency at the clock stage is 1.275 ns.

Pins
----

Capacitance of each pin in the hand-off Liberty models, in pF, from ``make views`` of each
run (``check-pin-loads``' table):

.. list-table::
   :header-rows: 1

   * - Pins
     - Run 63, slow
     - Run 65, slow
     - Run 65, fast
   * - ``tx_in_data``, ``tx_in_valid``
     - 0.0043 to 0.1295
     - 0.0050 to 0.0063
     - 0.0052 to 0.0062
   * - ``fb_in_data``
     - 0.0378 to 0.2245
     - 0.0051 to 0.0063
     - 0.0052 to 0.0062
   * - ``rp_in_data``, ``rp_in_valid``
     - 0.0244 to 0.0477
     - 0.0055 to 0.0094
     - 0.0056 to 0.0087
   * - APB inputs (read bits)
     - 0.0041 to 0.0236
     - 0.0057 to 0.0097
     - 0.0057 to 0.0089
   * - ``scan_in``
     - 0.0042 to 0.2908
     - 0.0064 to 0.0080
     - 0.0063 to 0.0075
   * - ``scan_en``, ``test_mode``, ``rst_n``, ``presetn``
     - 0.0041 to 0.0192
     - 0.0050 to 0.0068
     - 0.0052 to 0.0066
   * - outputs
     - 0.0049 to 0.2350
     - 0.0013 to 0.0063
     - 0.0010 to 0.0052
   * - ``clk``
     - 0.1078
     - 0.0187
     - 0.0206
   * - ``pclk``
     - 0.0265
     - 0.0190
     - 0.0208

Largest distance from a pin's middle to the middle of its cell, in um (``make
report-port-cells``; run 63 read by the same script, which fails there on 850 findings):

.. list-table::
   :header-rows: 1

   * - Pins
     - Run 63
     - Run 65
   * - ``tx_in_data``
     - 685.3
     - 17.4
   * - ``fb_in_data``
     - 1,028.5
     - 17.4
   * - ``rp_in_data``
     - 185.1
     - 30.9
   * - ``pwdata``, ``paddr``
     - 132.0
     - 30.0
   * - ``scan_in``, ``scan_out``
     - 1,338.8
     - 31.8
   * - ``tx_out_data``
     - 1,232.0
     - 17.8
   * - ``rp_out_data``
     - 177.9
     - 30.9
   * - ``prdata``
     - 189.8
     - 26.1
   * - ``clk``, ``pclk``
     - 676.4, 79.4
     - 17.6, 13.1

The north and south pins stand 0.96 um apart, and four ``sg13g2_buf_4`` (3.84 um wide) take
one row's width of four pins. Their cells stack up to five rows deep, so those pins reach
30 to 32 um, where the west pins, which are spread over the channel, reach 17 um. The widest
signal pin, ``pwdata[9]`` at 30 um, loads 0.0097 pF at slow.

Timing
------

Worst slack of each port group in ``func``, setup at slow and hold at fast, with the flow's
extraction (``make report-port-timing``):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, run 63
     - Setup, run 65
     - Hold, run 63
     - Hold, run 65
   * - ``tx_in``
     - +1.118
     - +1.121
     - +0.122
     - +0.106
   * - ``fb_in``
     - +1.408
     - +2.236
     - +0.083
     - +0.081
   * - ``rp_in``
     - +1.718
     - +1.879
     - +0.068
     - +0.055
   * - APB inputs
     - +11.725
     - +11.209
     - +0.128
     - +0.139
   * - ``scan_in``
     - +1.179
     - +1.916
     - +0.103
     - +0.091
   * - ``tx_out``
     - +0.665
     - +0.830
     - +0.225
     - +0.191
   * - ``rp_out``
     - +1.539
     - +1.662
     - +0.152
     - +0.127
   * - APB outputs
     - +13.361
     - +13.281
     - +0.166
     - +0.156
   * - ``scan_out``
     - +1.251
     - +0.895
     - +0.145
     - +0.101

Every budget holds with at least 0.83 ns at slow, and the smallest hold is +0.055 ns on
``rp_in_data[61]``, where sign-off's hold margin is 0. The feedback inputs gain 0.83 ns,
because each buffer now drives the long wire itself and the first pass' ``sg13g2_buf_1``
cells are gone. ``scan_out`` loses 0.36 ns, because its last cell now stands at the north
edge, and its worst chain end lies in the filter south of the channel.

The Liberty models against flat timing of the final layout, as ``make check-views`` reads
them, the largest difference in slack (model less flat) of an input group, in ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Run 63, slow setup / hold
     - Run 65, slow setup / hold
     - Run 65, fast setup / hold
   * - ``fb_in_data``
     - -0.096 / +0.076
     - +0.001 / -0.001
     - +0.001 / -0.001
   * - ``scan_in``
     - -0.131 / +0.113
     - +0.001 / -0.001
     - +0.001 / -0.001
   * - ``tx_in_data``
     - -0.025 / +0.021
     - +0.001 / -0.001
     - +0.001 / -0.001
   * - ``rp_in_data``
     - +0.016 / -0.018
     - +0.001 / -0.001
     - +0.001 / -0.001
   * - APB inputs
     - +0.003 / -0.003
     - +0.001 / -0.002
     - +0.001 / -0.001

Release 5.0's models read -0.290 / +0.216 ns on ``fb_in_data`` at slow (the integration
notes, Port timing). The check now fails beyond 0.030 ns for a design under the rule, and it
failed on run 63 with 7 findings.

Area, wire, clock and power
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 63
     - Run 65
   * - Standard-cell area (um2)
     - 516,142
     - 521,468
   * - Cells without fill
     - 33,362
     - 33,671
   * - Wire (um, ``report-wire``)
     - 2,383,769
     - 2,348,653
   * - Port nets (um)
     - 123,906
     - 110,772
   * - Memory nets (um)
     - 371,842
     - 401,146
   * - Global-route overflow
     - 151 tracks
     - 133 tracks on 132 edges, all with free tracks
   * - Clock mean, skew at slow (ns)
     - 1.249, 0.146
     - 1.295, 0.121
   * - SRAM advance at slow (ns)
     - 0.570 to 0.579
     - 0.535 to 0.541
   * - Flow power at 6.51 ns (mW)
     - 41.597
     - 42.280
   * - Sign-off power at 6.51 ns (mW)
     - 46.72 (run 26)
     - 47.39 (run 28)
   * - Setup, hold at sign-off (ns)
     - +0.433, +0.067 (run 26)
     - +0.383, +0.055 (run 28)

The 425 pin cells and the repeaters behind them add 5,326 um2 and 0.68 mW. In the flow's
reading 0.59 mW of it is logic and 0.06 mW clock. The port nets are 13,134 um shorter. The
engines stand elsewhere than in run 63: the filter went south-east, toward its output pins,
and the LMS and the capture unit north-west. The memory nets grew by 29,304 um, and the wire
in all fell by 35,116 um. The root at the ``clk`` pin carries the 654 um to the middle of
the block inside the tree, so the mean insertion rose by 0.046 ns. The SRAM advance fell by
0.035 ns, because the memory branch now starts after the root. Both stay inside their
budgets.

Not covered
-----------

The hold of 0.055 ns at the return-path inputs is the block's own; the chip adds its wire
from its driver to the pin. The distance rule of 35 um is the project's figure for "at the
pin". No sign-off limit holds a port cell at its pin, so ``make report-port-cells`` does.
