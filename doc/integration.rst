Hanoi-PEQ integration
=====================

Hanoi-PEQ is a flat hard macro (``peq_top``) on IHP SG13G2 that
pre-equalizes the transmit stream of one sub-band path for its DAC and adapts
itself from that path's feedback ADC. The chip places four instances, one for
each sub-band path. Every instance has its own ports and nothing in common
with the others, so the four can take their clocks and resets from common
sources or from separate ones. Each instance also carries the
return-path bus across its die area through two register stages. Tie
``rp_in_data`` and ``rp_in_valid`` low on an instance whose pass-through is
not used.

The outline is a 3:2 rectangle. You will find the die size in the LEF
(``SIZE``) and in the README's table of results, once layout has fixed it.
The behaviour at the ports and the register map are given in the Hanoi-PEQ
interface.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Requirement
   * - ``clk``
     - core clock, the 576 MS/s sample clock divided by four
     - 144 MHz (6.94 ns), driven like ``sg13g2_buf_8``
   * - ``pclk``
     - APB clock, asynchronous to ``clk``
     - 40 MHz (25 ns), driven like ``sg13g2_buf_8``
   * - ``rst_n``
     - core reset, active low
     - asserted asynchronously, held low for at least 200 ns
   * - ``presetn``
     - APB reset, active low
     - asserted asynchronously, held low for at least 200 ns

Both resets are released synchronously inside the block, so you may release
them at any time. The 200 ns minimum is 8 ``pclk`` periods, and it covers the
longest chain of synchronizers and handshake that a reset must clear, with one
period of margin. Either reset can be asserted alone. A core reset alone
completes any APB transfer in flight with ``pslverr``, and an APB reset alone
leaves the core running.

Every data port is timed to ``clk`` at the block boundary, so the chip hands
the transmit, feedback and return-path words over in the ``clk`` domain.

Port timing
-----------

The budget is the part of the clock period that the chip may use outside the
block. It is counted from the mean clock arrival at the block's port
registers, and the Liberty models include the block's clock insertion delay,
so you can time the ports against the ``clk`` and ``pclk`` pins directly. The
block is timed with every port except the clocks driven like
``sg13g2_buf_2`` and loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget outside (ns)
     - Left inside (ns)
   * - ``tx_in_data``, ``tx_in_valid``
     - in
     - 2.8
     - 3.93
   * - ``fb_in_data``
     - in
     - 3.1
     - 3.63
   * - ``tx_out_data``, ``tx_out_valid``
     - out
     - 3.5
     - 3.23
   * - ``rp_in_data``, ``rp_in_valid``
     - in
     - 3.5
     - 3.23
   * - ``rp_out_data``, ``rp_out_valid``
     - out
     - 3.5
     - 3.23
   * - APB ports
     - in and out
     - 10 of 25
     - 14.4

The inside figure is the period less the budget and the setup uncertainty
(0.21 ns on ``clk``, 0.6 ns on ``pclk``). Every data input is registered at
the port, and every output comes straight from a register. In scan shift
every port has 10 ns of its 40 ns period outside the block.

The filter output ``tx_out_data`` follows ``tx_in_data`` by exactly 5 cycles
on all four phases, and ``rp_out_data`` follows ``rp_in_data`` by exactly 2
cycles.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``tx_in_data``, ``tx_in_valid``, ``fb_in_data``, ``clk``, ``rst_n``
   * - East
     - ``tx_out_data``, ``tx_out_valid``
   * - South
     - ``rp_in_data``, ``rp_in_valid``
   * - North
     - ``rp_out_data``, ``rp_out_valid``, APB, ``pclk``, ``presetn``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Signal pins are on Metal1 to Metal5, and their coordinates are in the LEF.
The return-path pins follow the return path's own bit order, and each bit has
the same x position on the south and north edges, so you can route the bus
straight through the block. That order is delivered as the pin-order file,
which lists the 97 bits in order along both edges.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and the SRAMs' array
supply is joined to ``VDD`` inside it. The supply pins are the TopMetal1
straps, which run north to south over the whole core. Join them from
TopMetal2, which the block leaves free for the chip, with vias where your
straps cross them.

The block holds its own static IR drop to 3% of the supply on each rail,
measured from its TopMetal1 pins. Your grid's drop down to those pins adds to
it, so the chip's share of the budget must allow for the 3%.

Hand-off views
--------------

The repository's Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the full layout, with the four SRAM macros merged
   * - LEF
     - the abstract, with size, pins, the TopMetal1 supply pins and
       obstructions on Metal1 to Metal5
   * - Liberty, slow
     - timing at 1.08 V and 125 C
   * - Liberty, fast
     - timing at 1.32 V and -40 C, with the SRAMs at their -55 C model
   * - Netlist
     - the final Verilog netlist, with scan
   * - SPEF
     - parasitics of the final layout
   * - SDC
     - the constraints of ``func`` and ``shift``
   * - Pin order
     - the return-path bit order on the south and north edges

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 6.94 ns, ``pclk`` 25 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns (25 MHz)

Hold ``scan_en`` and ``test_mode`` low in functional operation. The block is
full scan with 9 chains, chains 0 to 7 on ``clk`` and chain 8 on ``pclk``,
entered on ``scan_in[8:0]`` and leaving on ``scan_out[8:0]``. The chain
lengths are in the final netlist. While ``test_mode`` is high the reset
synchronizers pass ``rst_n`` and ``presetn`` straight through, so the tester
controls both resets, and the SRAMs are disabled.
