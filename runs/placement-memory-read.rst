Placement: memory read registers
================================

This record describes the trial placement at TAPS 8 (row "Trial, TAPS 8" of
the run table), made before flow run 1 and release 1.0. Later layouts are
described in the record "Sign-off runs" and in the records of their
releases.

The first placement met setup everywhere but at the four memories' read
registers. Each macro's output is registered by ``rdata`` in its wrapper, and
the macro's clock-to-output of about 5.3 ns at the slow corner leaves about
0.8 ns for the wire to that flop. The placer had spread the 48 read
registers of each macro along the logic channel, up to 600 um from the pins.

::

    Endpoint: u_sram_fb0.rdata[39]  slack -0.71 ns (before)
    Endpoint: u_sram_fb0.rdata[39]  slack +0.22 ns (after)

The fix was a fence for each macro's read registers: a strip two rows tall
along the macro's pin edge (``read_tx0`` and the three others in the
floorplan script). Nothing else may sit in these strips.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst memory read path (slow, func)
     - -0.71 ns
     - +0.20 ns
   * - Functional setup WNS
     - -0.71 ns
     - +0.198 ns

Hold into the memory data inputs stayed at -0.57 ns at this stage, as
expected before the clock tree advances the memory clocks.
