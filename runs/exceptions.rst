Timing exceptions by mode
=========================

Sign-off run 3 counted 6,816 excepted endpoints of 18,770 timed over both
modes. ``make report-exceptions`` lists each exception of a mode's
constraints and counts the endpoints that it covers, one mode a session at
the slow corner. The counts below are from the final layout of flow run 11.

Shift mode before and after
---------------------------

In shift mode the test bypass of the two reset synchronizers takes ``rst_n``
and ``presetn`` to every flop's reset pin. The shift constraints bounded
these paths by 20 ns, without the clock latency, and cut their removal
checks. That covered 2,634 endpoints from ``rst_n`` and 43 from ``presetn``,
two exceptions each. A flop held in reset cannot shift, so the tester keeps
both resets released for the whole of the mode and asserts them only with the
clocks stopped. The shift constraints now state that condition by case
analysis (``set_case_analysis 1`` on both ports), and the four exceptions are
gone. The scan shift run (``make scan-shift``) drives both resets high
throughout.

.. list-table::
   :header-rows: 1

   * - Shift mode
     - Before (commit 61fa680)
     - After
   * - Timed endpoints
     - 9,273
     - 6,596
   * - Endpoints under an exception
     - 3,019 (32.6%)
     - 342 (5.2%)
   * - Exceptions
     - 8
     - 4

The 2,677 endpoints that left are the reset pins, which are constant in the
mode now and have no check.

Exceptions in each mode
-----------------------

.. list-table::
   :header-rows: 1

   * - Mode, line
     - Exception
     - Check
     - Endpoints
     - Reason
   * - func 85
     - ``set_max_delay 3.47 -from scan_in[*]``
     - setup
     - 9
     - scan inputs carry no traffic in func and reach only a chain's first
       flop
   * - func 88
     - ``set_max_delay -ignore_clock_latency 3.47 -to scan_out[*]``
     - setup
     - 9
     - the last flop of each chain drives its output pin directly
   * - func 96, 98
     - 5 ns bound and no hold from ``rst_n``
     - setup, hold
     - 3, 3
     - asynchronous assertion into the core reset synchronizer
   * - func 100, 102
     - 5 ns bound and no hold from ``presetn``
     - setup, hold
     - 3, 3
     - asynchronous assertion into the APB reset synchronizer
   * - func 106, 108
     - 6.94 ns bound and no hold, ``pclk`` to ``clk``
     - setup, hold
     - 338, 338
     - request synchronizer and held address and write data
   * - func 110, 112
     - 6.94 ns bound and no hold, ``clk`` to ``pclk``
     - setup, hold
     - 36, 36
     - acknowledge and running synchronizers and held read data
   * - shift 70, 72
     - 6.94 ns bound and no hold, ``pclk`` to ``clk``
     - setup, hold
     - 306, 306
     - as in func
   * - shift 74, 76
     - 6.94 ns bound and no hold, ``clk`` to ``pclk``
     - setup, hold
     - 36, 36
     - as in func

In func 398 of 9,497 timed endpoints (4.2%) lie under an exception, and in
shift 342 of 6,596 (5.2%). Each exception has its reason written above it in
the constraints. No multicycle path and no false path within one clock is
used. The crossing bounds are checked by sign-off's crossing check, which
finds each crossing's synchronizer or qualifier.
