Hanoi-PEQ specification
=======================

.. Draft: the unit interfaces below are fixed. The rest of this page is
   completed around them.

Units
-----

Every unit is clocked by ``clk`` and reset by the synchronized core reset
(``core_rst_n``), except the APB half of the bridge. The coefficient k of a
packed bank sits in bits ``[8k+7:8k]`` (8-bit) or ``[16k+15:16k]`` (16-bit).
A "read cycle" is the cycle in which an address and enable are presented to a
memory wrapper. Its data is on the wrapper's ``rdata`` two cycles later.

``peq_fir #(TAPS)``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, core reset, scan enable for the clock gates
   * - ``in_data``, ``in_valid``
     - in
     - 40, 1
     - straight from the ports; F0 is inside the unit
   * - ``out_data``, ``out_valid``
     - out
     - 40, 1
     - the F5 registers, straight to the ports
   * - ``shadow_coef``
     - in
     - 8 x TAPS
     - the shadow bank, stable while ``coef_load`` is high
   * - ``coef_load``
     - in
     - 1
     - the active bank takes ``shadow_coef`` at the end of this cycle
   * - ``active_coef``
     - out
     - 8 x TAPS
     - the active bank of phase 0, as 8-bit values

``peq_passthrough``: ``clk``, ``rst_n``, ``in_data[95:0]``, ``in_valid``,
``out_data[95:0]``, ``out_valid``. Two register stages, no logic. Only the
valid bits are reset.

``peq_sram_256x48``: ``clk``, ``test_mode``, ``enable``, ``write``,
``addr[7:0]``, ``wdata[47:0]``, ``rdata[47:0]``. It wraps one
``RM_IHPSG13_1P_256x48_c2_bm_bist`` with ``A_DLY`` high, ``A_BM`` all ones and
the BIST inputs tied off, disabled while ``test_mode`` is high. ``rdata`` is
the macro output registered at the macro edge, so read data appears two
cycles after the read cycle.

``peq_clock_gate``: ``clk``, ``enable``, ``scan_en``, ``gated_clk``, around
``sg13g2_slgcp_1``.

``peq_sync #(WIDTH, RESET_VALUE)``: ``clk``, ``rst_n``, ``d``, ``q``. Two
stages, reset to ``RESET_VALUE``.

``peq_reset_sync``: ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``.
Asserts asynchronously, releases after two ``clk`` edges, and passes
``rst_n_in`` straight through while ``test_mode`` is high.

``peq_apb_bridge``: the APB ports, ``pclk``, ``apb_rst_n`` (synchronized
``presetn``), ``clk``, ``core_rst_n``, and on the core side:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``req_valid``
     - out
     - 1
     - one-cycle pulse in ``clk``: a transfer to execute
   * - ``req_write``, ``req_addr``, ``req_wdata``
     - out
     - 1, 12, 32
     - stable from ``req_valid`` until ``rsp_valid``
   * - ``rsp_valid``
     - in
     - 1
     - one-cycle pulse, one or more cycles after ``req_valid``
   * - ``rsp_rdata``, ``rsp_err``
     - in
     - 32, 1
     - valid with ``rsp_valid``

Only one transfer is outstanding at a time.

``peq_delay_est`` and ``peq_lms #(TAPS)`` share one read interface towards
the read pair:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rd_en``
     - out
     - 1
     - read the feedback memory at ``rd_fb_addr`` in this cycle
   * - ``rd_fb_addr``
     - out
     - 8
     - feedback word address
   * - ``rd_tx_en``
     - out
     - 1
     - read the transmit memory at ``rd_tx_addr``; when low, the engine takes
       the transmit word as zero
   * - ``rd_tx_addr``
     - out
     - 8
     - transmit word address
   * - ``rd_last``
     - out
     - 1
     - this cycle's read is the engine's last one; the pair is released in the
       next cycle
   * - ``fb_rdata``, ``tx_rdata``
     - in
     - 48, 48
     - the read pair's data, two cycles after the read cycle

``peq_delay_est`` also has ``clk``, ``rst_n``, ``scan_en``, ``start`` (a
one-cycle pulse, with the first read in the next cycle), ``busy`` (high from
``start`` to ``result_valid``), ``result_valid`` (a one-cycle pulse exactly 16
cycles after the ``rd_last`` cycle), ``result_lag[5:0]`` and
``result_peak[21:0]``.

``peq_lms #(TAPS)`` also has:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     -
   * - ``start``
     - in
     - 1
     - one-cycle pulse; the first read is in the next cycle. Allowed while
       the previous update drains, never while it reads
   * - ``delay``, ``gain``, ``step``
     - in
     - 6, 2, 5
     - D, G and S, taken at ``start``
   * - ``reading``
     - out
     - 1
     - high from ``start`` to the ``rd_last`` cycle
   * - ``busy``
     - out
     - 1
     - high from ``start`` until the last ``shadow_valid`` of the updates
       in flight
   * - ``shadow_valid``
     - out
     - 1
     - one-cycle pulse exactly 32 cycles after ``rd_last``, and in the cycle
       after ``load_request``; ``shadow_coef`` holds the new bank from this
       cycle on
   * - ``shadow_coef``
     - out
     - 8 x TAPS
     - the shadow bank
   * - ``weights``
     - out
     - 16 x TAPS
     - w[k]
   * - ``w_write``, ``w_index``, ``w_data``
     - in
     - 1, 4, 16
     - software write of one w[k]; only while ``busy`` is low
   * - ``load_request``
     - in
     - 1
     - CMD.LOAD: the shadow bank takes the rounded w[k]; only while ``busy``
       is low
