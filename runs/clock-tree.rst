Clock tree
==========

Run 9's ``clk`` tree reached its registers after 3.00 ns at the slow corner,
43% of the period, on a die 1.54 mm wide. The specification's clock tree
budget allows 1.4 ns. The tree was read on run 9's final database and rebuilt
in run 10, and both were measured with the same scripts (``make
check-clocks``, plain timing on the extracted wires).

Where the delay went
--------------------

The tree builder had been given a buffer distance of 150 um. It put a
repeater every 150 um along every branch and then padded the shorter branches
to match the longest, so every register sat 21 to 23 buffers from the pin
(``CTS-0102 Path depth 21 - 23``). The trunk alone took seven buffers and
1.11 ns from the pin on the west edge to the first branch point at
(872, 412) um. Below it the branches wandered. The clock of
``u_core_reset.second`` at (576, 401) um passed within 15 um of it at the
fourth trunk buffer, went on east to the branch point, north to (870, 567),
west to (588, 643) and back south, 22 buffers in all. That detour was padding,
not routing round the SRAMs. Each stage took 0.10 to 0.17 ns, and the last
eight levels of a typical path lay inside a box of 200 um.

Left to choose its own distances, the builder gives 5 to 6 levels. A trial
on the placed design with a skew limit of 80 ps balanced the tree to 97 ps
before routing but came out at 0.267 ns after routing, worse than without
the limit, because the routed wires set the skew. The layout tool's own
tree repair counts the SRAM branch's advance as skew (579 ps) and undid its
round. Neither is used.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure, ``func``
     - Run 9
     - Run 10
   * - Levels from the pin to a register
     - 21 to 23
     - 5 to 6
   * - Clock buffers
     - 784
     - 536
   * - Mean insertion delay, slow
     - 3.003 ns (2.903 to 3.149)
     - 1.287 ns (1.178 to 1.395)
   * - Mean insertion delay, fast
     - 1.264 ns
     - 0.577 ns
   * - Skew between registers, slow
     - 0.246 ns
     - 0.217 ns
   * - Skew between registers, fast
     - 0.129 ns
     - 0.153 ns
   * - Spread of the 376 port registers, slow
     - 0.191 ns
     - 0.167 ns
   * - SRAM clock advance, slow
     - 0.56 to 0.60 ns
     - 0.57 to 0.59 ns
   * - SRAM clock advance, fast
     - 0.30 to 0.33 ns
     - 0.27 to 0.29 ns
   * - Clock network power, typical corner
     - 11.9 mW
     - 9.1 mW
   * - Placed cells, cell area
     - 34,771, 520,693 um2
     - 34,209, 510,073 um2
   * - Func setup and hold, flow's plain timing
     - +0.843 ns, +0.066 ns
     - +0.868 ns, +0.065 ns

The clock network power is the layout tool's ``report_power`` for the clock
buffers and their wires at the typical corner, with an activity of 0.1 on
the inputs. It leaves out the registers' own clock pins.

The skew grows after the tree is built. The placement estimate gave 0.120 ns,
global routing 0.261 ns and the routed wires 0.217 ns, with the latest
registers in the channel between the SRAM rows (``u_lms``, ``u_capture``,
on ``sg13g2_buf_4`` leaves) and the earliest at the SRAM read registers.
Skew at fast rose from 0.129 to 0.153 ns, which the hold repair absorbs.

The SRAM branch runs from the pin to the channel and takes three stages, about
0.70 ns at slow, so with the shorter register tree its advance is 0.55 to
0.59 ns, and the specification's SRAM timing now derives 0.55 ns. The read
path keeps +0.868 ns, the worst func setup path of the block.

Not done
--------

The skew of 0.217 ns at slow lies within the budget of 0.25 ns. A tree
repair after global routing that leaves the SRAM branch out could bring it
down, and was not tried.
