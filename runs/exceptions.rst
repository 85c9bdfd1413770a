Timing exceptions by mode
=========================

This record describes the final layout of release 5.0, flow run 59 (commit
e479c8c), under the constraints of that commit with ``clk`` at 6.51 ns.

``make report-exceptions`` lists each exception of a mode's constraints and
counts the timed endpoints that it covers, one mode a session at the slow
corner. Line numbers are those of ``constraints/peq_func.sdc`` and
``constraints/peq_shift.sdc`` at commit e479c8c. Both files read the core
period from ``constraints/peq_period.tcl``, and the scan and crossing bounds
are derived from it. They are 3.255 and 6.51 ns, against 3.47 and 6.94 ns in
release 4.0. Only the reset bounds are written as figures (5 ns).

.. list-table::
   :header-rows: 1

   * - Mode, line
     - Exception
     - Check
     - Endpoints
     - Reason
   * - func 87
     - ``set_max_delay`` of half the core period (3.255 ns) from
       ``scan_in[*]``
     - setup
     - 9
     - scan data reach only the first flop of each chain in this mode
   * - func 90
     - the same, ignoring clock latency, to ``scan_out[*]``
     - setup
     - 9
     - the last flop of each chain drives its output pin directly
   * - func 98, 100
     - 5 ns bound and no hold from ``rst_n``
     - setup, hold
     - 3, 3
     - asynchronous assertion into the core reset synchronizer
   * - func 102, 104
     - 5 ns bound and no hold from ``presetn``
     - setup, hold
     - 3, 3
     - asynchronous assertion into the APB reset synchronizer
   * - func 108, 110
     - one core period (6.51 ns) and no hold, ``pclk`` to ``clk``
     - setup, hold
     - 363, 363
     - request synchronizer, and address and write data held until the
       acknowledge
   * - func 112, 114
     - one core period and no hold, ``clk`` to ``pclk``
     - setup, hold
     - 36, 36
     - acknowledge, core reset state and held read data
   * - shift 84, 86
     - one core period and no hold, ``pclk`` to ``clk``
     - setup, hold
     - 331, 331
     - as in func, since each chain holds one clock domain
   * - shift 88, 90
     - one core period and no hold, ``clk`` to ``pclk``
     - setup, hold
     - 36, 36
     - as in func

::

  report_exceptions: func
  report_exceptions: line 108 set_max_delay covers 363 endpoints (setup)
  Timed endpoints: 10022
  Timed endpoints under at least one exception: 423 (4.2%)
  report_exceptions: shift
  report_exceptions: line 84 set_max_delay covers 331 endpoints (setup)
  Timed endpoints: 6954
  Timed endpoints under at least one exception: 367 (5.3%)

In ``func`` 423 of 10,022 timed endpoints (4.2%) lie under an exception, and
in ``shift`` 367 of 6,954 (5.3%). Each exception has its reason written above
it in the constraints. No multicycle path and no false path within one clock
is used. Sign-off's crossing check finds the synchronizer or qualifier of each
crossing. The worst path under the bounds is the held address into an LMS
weight, +0.596 ns on 6.51 ns in both modes (record "Worst paths of the final
layout").

Releases 1.0 and 5.0
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0, flow run 11, 6.94 ns
     - 5.0, flow run 59, 6.51 ns
   * - ``func``, timed endpoints and those under an exception
     - 9,497 and 398 (4.2%)
     - 10,022 and 423 (4.2%)
   * - ``shift``, timed endpoints and those under an exception
     - 6,596 and 342 (5.2%)
     - 6,954 and 367 (5.3%)
   * - ``pclk`` to ``clk`` endpoints, ``func`` and ``shift``
     - 338 and 306
     - 363 and 331
   * - ``clk`` to ``pclk`` endpoints, both modes
     - 36
     - 36
   * - Exceptions, ``func`` and ``shift``
     - 10 and 4
     - 10 and 4

The counts grew with the design. Their growth was not traced exception by
exception.

Resets in shift mode
--------------------

In ``shift`` the test bypass of the two reset synchronizers takes ``rst_n``
and ``presetn`` to every flop's reset pin. Until release 1.0 the shift
constraints bounded these paths by 20 ns and cut their removal checks, with
four exceptions over 2,677 reset pins. A flop held in reset cannot shift, so
the tester keeps both resets released for the whole of the mode and asserts
them only with the clocks stopped. The shift constraints state that
condition by case analysis (``set_case_analysis 1`` on both ports), and the
four exceptions are gone. ``make scan-shift`` drives both resets high
throughout.

.. list-table::
   :header-rows: 1

   * - ``shift``, flow run 11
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

Not checked
-----------

- The endpoints were counted at the slow corner only.
