Bench: a trigger during an update's drain
=========================================

This record describes a ``sweep`` run of the testbench on the RTL at TAPS 7,
made before release 1.0 and outside any flow or sign-off run. The bench of
later releases is described in the record "Bench, coverage and mutants".

The bench run ``sweep`` sends a TRIGGER at every cycle offset around the end
of a manual update. For 32 offsets, from 32 cycles to 1 cycle before the
active-bank load, the capture started at once. The load then waited for the
capture to end, so the update's result loaded 2,050 to 2,078 cycles after its
first read instead of 1,823 (256 x 7 - 1 + 32).

::

    UPDATE_DONE_TIME - UPDATE_START_TIME: expected 1823, observed 2050

No capture mixed two coefficient sets, so the review's rule held, but the
load lost its fixed distance from the last read. The interface was then
changed so that such a trigger is held until the load; the Hanoi-PEQ
interface, section Commands, gives the rule and its cycles as they stand.
``peq_capture`` holds such a trigger in ``trigger_request`` while
``draining`` is set.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - sweep
     - fail (32 late loads)
     - pass
   * - the other five runs
     - pass
     - pass
