Bench, coverage and mutants
===========================

This record describes the testbench on the RTL of release 2.2, with coverage
and mutants from sign-off runs limited by ``--only``, which have no run
number. The README gives the coverage and mutants of the current release.

The bench has eight runs: ``workload``, ``manual``, ``resets`` (seeds 3 and
7, the second from random flop values), ``meeting``, ``sweep``, ``extremes``
and ``clip``. Together they take 6.8 to 8.5 s in Verilator on a shared
machine (``rtl_simulation_s`` of the bench check in two runs of ``signoff run
signoff/peq.toml --only design,bench`` on the 2.2 RTL). The first draw of
mutants with six runs left four survivors, and the coverage run left two
branches unreached. Tests were added for the reachable ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Six runs
     - Seven runs
     - Eight runs, release 2.2
     - Bar
   * - Lines
     - 100%
     - 100% (672 of 672)
     - 100% (674 of 674)
     - 90%
   * - Branches
     - 99.2%
     - 100% (253 of 253)
     - 100% (253 of 253)
     - 90%
   * - Mutants, all modules
     - 28 of 30
     - 29 of 30
     - 29 of 30
     - 26
   * - Mutants, control logic
     - 18 of 20
     - 18 of 20
     - 19 of 20
     - 14

The release 2.2 figures come from ``signoff run signoff/peq.toml --only
coverage,mutants`` on the 2.2 RTL. Two survivors stand in that draw, and no
test can catch them:

- ``u_delay_est.peak_search.peak_lag`` without reset. Every search overwrites
  it at its first compare, so its reset value never reaches ``DELAY``.
- ``u_apb_bridge.u_apb.finish`` inverted in the logic of ``prdata``. The read
  data then differs only while ``pready`` is low, where it is undefined.

The draw before 2.2 also left ``u_sequencer.load_request_previous`` without
reset. It follows ``load_request``, which is 0 through any core reset.

Other draws (seeds 2, 3 and 4) also left lost resets on flops that are
reloaded before use, bit 11 of ``UPDATE_COUNT`` (2,048 updates away), and a
swap one cycle late after a search, which shows only as a one-cycle
difference in ``STATUS`` that APB cannot time. Seed 3 on an earlier bench
gave 14 of 20 and led to three new tests.

Earlier, the ``sweep`` run found the one RTL fault of the bench's life (see
"Bench: a trigger during an update's drain").

Release 2.2: STATUS.CLIPPED
---------------------------

Every run checks ``ID`` against version 2, and every ``STATUS`` read of every
run is checked for CLIPPED. The monitor takes the model's saturation marks
for each valid output word and records the edge at which that word sets the
bit. A read must return 1 when a set edge lies after the end of the last
clear and at or before the read's start, and 0 when no set edge lies after
the start of the last clear and at or before the read's end. Words that the
bench cannot judge (during a switch to a set that it does not know yet, and
the two words that a core reset cuts off) count only as possible sets.

The ``clip`` run adds directed and random tests:

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - Full scale at c[0] = 64
     - words of 511 and -512 need no saturation and leave CLIPPED clear
   * - Each phase alone, c[0] = 127 and c[1] = 1
     - on every phase, a sample that rounds to 512 or -513 or further out
       sets CLIPPED, and one that rounds to exactly 511 or -512 does not.
       The model must mark that phase alone
   * - W1C
     - writes of bits 8 to 10 and of every bit but 11 keep it, a write of
       bit 11 or of all bits clears it
   * - Read timing, at the quietest pclk phase and five random ones
     - a read that starts right after the set edge returns 1, and a read
       that ends right before it returns 0
   * - Set and clear in one cycle
     - sets 2 cycles before to 2 cycles after the clear's cycle, found
       through a trigger from a transfer of the same pclk phase: before it
       the clear wins, from that cycle on the set stays
   * - Clear window, 25 transfers of random phase
     - a set at or before the clear's start edge is removed, one after its
       end edge stays
   * - Resets
     - ``presetn`` alone keeps CLIPPED, ``rst_n`` clears it
   * - Invalid words, c[4] = 127
     - an invalid word whose sum saturates (the port shows 511 and -512 with
       ``tx_out_valid`` low) leaves CLIPPED clear between valid words and
       next to invalid ones, and the same words all valid set it
   * - Random traffic
     - six random sets with random ``STATUS`` reads, clears and writes of
       other bits, all checked by the monitor. The run fails unless some
       reads had to show CLIPPED set and some clear

The interface gives the read timing only from the transfer's start and end,
about 22 ``clk`` edges apart, so reads alone cannot place the set edge inside
that window. The bench places it with the same-cycle test. A write from a
transfer whose ``pclk`` edges keep the same order against the ``clk`` edges
executes at the same distance from its start. The bench measures that
distance on two triggers, whose captures show the cycle of execution at the
ports, and fails if they differ. The test thereby assumes that a ``STATUS``
write and a ``CMD`` write of the same phase execute alike, which the
interface does not state.

Each planted fault below is a patch in ``tests/faults/`` and a ``[[fault]]``
of the sign-off configuration. The faults check (``signoff run
signoff/peq.toml --only faults``) planted each and saw the bench fail on all
13, in 431 s.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
     - First failing check
   * - ``clipped_clear_dropped``, no W1C term
     - clip
     - the clear after the first set
   * - ``clipped_clear_wins``, a clear wins over a set
     - clip
     - the set in the cycle of the clear
   * - ``clipped_clear_bit10``, bit 10 clears it
     - clip, extremes
     - the clear after the first set
   * - ``clipped_no_reset``, no core reset
     - clip, both resets runs
     - ``STATUS`` after ``rst_n``
   * - ``clipped_read_zero``, bit 11 reads 0
     - clip, manual, meeting, sweep, extremes
     - the first phase case
   * - ``version_one``, ``ID`` version 1
     - all eight
     - ``ID``
   * - ``clipped_unqualified``, invalid words set it
     - clip
     - the invalid word between valid ones
   * - ``clipped_valid_next``, qualified by the next word
     - clip
     - phase 0 high, before an invalid word
   * - ``clipped_valid_previous``, qualified by the word before
     - clip
     - phase 1 high, after an invalid word
   * - ``clipped_phase0_only``, only phase 0 sets it
     - clip
     - phase 1 high
   * - ``clipped_late``, set one cycle late
     - clip
     - the set 1 cycle before the clear
   * - ``clipped_at_511``, 511 counts as saturated
     - clip
     - full scale at c[0] = 64, then each phase at exactly 511
   * - ``clipped_at_minus_512``, -512 counts as saturated
     - clip
     - full scale at c[0] = 64, then each phase at exactly -512

The sign-off draw of mutants held no mutant in the new logic, so these
faults are its only measure.

Verilator 5.046 miscompiled two loops of the first ``clip`` run, and the
code after each loop saw a variable at its value from before the loop. One
was a ``real`` set in a loop that ``break`` leaves, and the other a count
set in a loop of timing controls. Both loops were rewritten, and the
four-state simulator now prints the same ``clip`` log line for line. Keep
such values out of loops of that form.

``make bench`` runs six of the runs and not ``clip``, which passed in the
four-state simulator by hand (``make bench-four-state SIM_RUNS=clip:8``).

Release 7.1
-----------

The sign-off level ``peq_eco`` runs the bench of ``eco/bench.patch`` on the patched sources,
whose new run ``+test=fbhigh`` tests FB_HIGH and ``ID`` version 3 (record "Release 7.1").
In sign-off run 36 the draw of the patched sources left the two survivors above and a third,
mutant 96, which drops the reset of ``u_sequencer.load_request_previous``. The flop samples
``load_request`` on every ``clk`` edge and ``load_request`` is 0 during a core reset, so the
flop holds 0 when any reset of the interface's minimum length ends. No bench can reach it.
The draw held no mutant in the new logic, so the 13 planted faults of the RTL patch, which
``+test=fbhigh`` fails in sign-off's ``faults`` check, are its measure.
