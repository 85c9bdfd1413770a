Bench, coverage and mutants
===========================

The bench has seven runs: ``workload``, ``manual``, ``resets`` (seeds 3 and
7, the second from random flop values), ``meeting``, ``sweep`` and
``extremes``. Together they take 4.5 s in Verilator. The first draw of
mutants with six runs left four survivors, and the coverage run left two
branches unreached. Tests were added for the reachable ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Six runs
     - Seven runs
     - Bar
   * - Lines
     - 100%
     - 100% (672 of 672)
     - 90%
   * - Branches
     - 99.2%
     - 100% (253 of 253)
     - 90%
   * - Mutants, all modules
     - 28 of 30
     - 29 of 30
     - 26
   * - Mutants, control logic
     - 18 of 20
     - 18 of 20
     - 14

Three survivors stand, and no test can catch them:

- ``u_delay_est.peak_search.peak_lag`` without reset. Every search overwrites
  it at its first compare, so its reset value never reaches ``DELAY``.
- ``u_sequencer.load_request_previous`` without reset. It follows
  ``load_request``, which is 0 through any core reset.
- ``u_apb_bridge.u_apb.finish`` inverted in the logic of ``prdata``. The read
  data then differs only while ``pready`` is low, where it is undefined.

Other draws (seeds 2, 3 and 4) also left lost resets on flops that are
reloaded before use, bit 11 of ``UPDATE_COUNT`` (2,048 updates away), and a
swap one cycle late after a search, which shows only as a one-cycle
difference in ``STATUS`` that APB cannot time. Seed 3 on an earlier bench
gave 14 of 20 and led to three new tests.

Earlier, the ``sweep`` run found the one RTL fault of the bench's life (see
"Bench: a trigger during an update's drain").
