Release 7.1
===========

Release 7.1 adds ``STATUS.FB_HIGH`` and ``ID`` version 3 to ``peq`` 7.0 as a metal-only
change, made of 15 spare cells on 7.0's routed layout. ``make base`` lays 7.0 out again in
``build/base`` (final DEF 0fe38aa9), ``make DESIGN=peq_eco eco`` runs the change on it
(flow run 70), and the sign-off level ``peq_eco`` judges the result. Flow run 70 is the
change as committed in ef87cd9; its final DEF, 0f71ce4b358b58f38a83d64b9dcca180, came out
byte for byte the same in two runs on the working tree and in the clean checkout of sign-off
run 36.

Spares used
-----------

``reports/metal_eco.txt`` of flow run 70 lists each used spare with its group, role and the
wire that its nets add:

.. list-table::
   :header-rows: 1

   * - Group
     - Spares and role
     - Wire (um)
   * - 31, 32, 33, 34
     - ``xnor2`` each, top two bits of lanes 0 to 3 equal
     - 312.9, 153.8, 321.5, 369.8
   * - 32, 33
     - ``nand2`` each, lanes 0 or 1 and lanes 2 or 3 high
     - 397.7, 274.9
   * - 34
     - ``o21ai``, set, inverted
     - 258.6
   * - 44
     - ``nand2`` clear, inverted; ``o21ai`` hold; ``a21oi`` next state;
       ``sdfrbpq_1`` the FB_HIGH register; ``mux2`` flag under the ``STATUS``
       decode
     - 319.4, 5.4, 5.2, 365.8, 465.0
   * - 35
     - ``mux2``, read value of bit 12
     - 121.3
   * - 27
     - ``o21ai`` and ``inv``, read value of bit 8 for ``ID``
     - 224.3, 354.8
   * - total
     - 15 cells
     - 3,950.2

The script finds every net that it taps by what the net computes, from the kit's cell
functions, and stops if one is missing: ``capturing`` is ``_0959_``, the ``STATUS`` write
strobe ``u_regs._0091_`` (shared by the four W1C flags), the inverted ``STATUS`` decode
``u_regs._0089_`` and the two halves of the ``ID`` decode ``_0982_`` and ``_0997_``. Each
top bit of the feedback word is taken from the register's output or a buffered copy of it,
whichever has wiring nearest the lane's XNOR. The router found the outputs of
``spare_34_nand2_1_1``, ``spare_44_a22oi_1_1`` and ``spare_27_mux2_1_1`` shut in by the held
wiring, so other spares of the groups took their roles.

Existing pins that changed net, besides the spares' own:

.. list-table::
   :header-rows: 1

   * - Pin
     - Net in 7.0
     - Net in 7.1
   * - ``u_apb_bridge.u_core.response_rdata[4]`` SCD
     - ``u_apb_bridge._028_``
     - ``u_regs.fb_high_flag`` (the chain link now passes the flag)
   * - ``u_regs._1267_`` B (read data bit 12)
     - ``u_regs._0469_``
     - ``eco_rdata12_values``
   * - ``u_regs._1193_`` C1 (read data bit 8)
     - ``u_regs._0396_``
     - ``eco_rdata8_values_n``

Seventeen nets gained a pin and were extended by a branch from one of their own segments,
among them ``clknet_leaf_182_clk``, ``core_reset_tree_north_4_206_net`` and the scan enable
``net21725``. Seventeen nets lost a pin and were routed again whole: 14 spare tie nets and
the three old nets above. Fifteen nets are new. The 49 nets routed in 17 s on Metal2 and
Metal3 with 0 violations; the whole change took 35 s.

Masks
-----

All new wire lies on Metal1 to Metal3. The DEF differs from the start on Metal1, Metal2,
Metal3, Metal4, Via1, Via2 and Via3, because the nets routed again whole lose their old
wiring, and some of it ran on Metal4. Flow run 71 tried to keep that wiring and cut only
the stub to the lost pin. In three attempts the router found 18, then 8 pins without an
access point, where the held tie wiring covered the spares' pins on Metal2, and then 3
minimum-area faults on vias and pieces of Metal3 that the cut left too small. Two of the
nets, ``_028_`` and ``spare_31_tied_4``, lost their Metal4 in every attempt, since the cut
left it apart from the driver. The attempt was not kept, so 7.1 changes seven masks, as
release 2.2 did.

Sign-off's ``frozen`` check (sign-off runs 35 and 36) compares the changed layout with the
rebuilt 7.0 DEF:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - base layers, placement, pins, pin order, outline, ports
     - 0 changes
   * - clock tree
     - 1 change, the new sink ``spare_44_sdfrbpq_1_1``, listed under ``except``
   * - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0 changes
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (goals of ``peq_eco``)
   * - nets rerouted
     - 49

Timing
------

Every path through a used spare, worst in each mode at both corners on the flow's
extraction (``make DESIGN=peq_eco report-eco-paths``, flow run 70), in ns:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup through the spares
     - Hold through the spares
     - Whole layout, setup and hold
   * - func, slow
     - +0.382 (read value of bit 8)
     - +0.642 (scan link out of the flag)
     - +0.311, +0.251
   * - func, fast
     - +4.253
     - +0.222 (scan link out of the flag)
     - +2.123, +0.057
   * - shift, slow
     - +0.382
     - +0.642
     - +0.382, +0.251
   * - shift, fast
     - +4.327
     - +0.222
     - +4.327, +0.057

By path, at slow for setup and fast for hold: feedback word to flag +0.973 and +0.749,
``capturing`` to flag +4.159 and +0.562, ``STATUS`` strobe to flag +0.814 and +0.787, flag
to ``rsp_rdata[12]`` +4.249 and +0.532, read values to ``rsp_rdata[12]`` +0.686 and +0.573,
read values to ``rsp_rdata[8]`` +0.382 and +0.787, scan link into the flag +5.350 and +0.227,
out of it +5.448 and +0.222, reset recovery +3.646 and removal +0.939. The read value of
bit 8 was +1.338 ns in 7.0: the ``ID`` decode nets now also drive the spare ``o21ai`` of
group 27, 130 to 300 um away. It is the worst path of ``shift`` at slow, where 7.0's worst
was +0.741 ns.

Sign-off (run 36, the clean checkout of aa8eaf7): setup +0.384 ns in ``func`` and +0.447 ns
in ``shift`` at slow, hold +0.056 ns at fast, against +0.384, +0.746 and +0.056 ns for 7.0 in
the same run. No slew, capacitance or fanout violation. Run 35 on the working tree gave the
same figures.

Clock and scan
--------------

The flag's CLK joins ``clknet_leaf_182_clk``, a leaf that reaches the ``clk`` pin through
buffers alone, which goes from 7 to 8 loads. ``make check-clocks`` (run 36): mean insertion
1.272 ns, skew 0.159 ns, port registers within 0.064 ns of the mean, SRAM advance 0.571 ns,
as in 7.0 (1.271, 0.159 ns). Its RESET_B joins ``core_reset_tree_north_4_206_net`` (7 to 8
loads). The flag stands in chain 4 between ``response_rdata[27]`` and ``response_rdata[4]``,
so chain 4 grows from 412 to 413 flops. ``make scan-shift`` on the changed netlist shifts
2,145 bits through each of the 9 chains with none wrong, and ``scan_chains`` finds all
3,382 scan flops on them, with 57 spare flops left off.

Spares left
-----------

``make DESIGN=peq_eco report-spares`` (run 36) passes on the 654 spares that remain: every
register lies within 88.6 um of a spare flop and 88.8 um of a gate group (7.0: 88.6 and
89.2 um). No group lost its last flop. Group 44 keeps one flop and five gates, the other
six groups one or two flops and seven or eight gates.

Power
-----

Sign-off's power on the workload is 46.08 mW (run 36), against 46.07 mW for 7.0 in the
same run
and the goal of 46.9 mW. The flag and its logic toggle only on high feedback words.

Faults
------

The bench patch's run ``+test=fbhigh`` fails each of the 13 planted faults of the RTL
patch (sign-off's ``faults`` check in run 36, 13 of 13):

.. list-table::
   :header-rows: 1

   * - Fault
     - What it changes
   * - ``fb_high_bits_11_9``, ``fb_high_at_1023``, ``fb_high_at_minus_1024``
     - the threshold
   * - ``fb_high_lane3_dropped``
     - lane 3 left out
   * - ``fb_high_unqualified``, ``fb_high_port_word``, ``fb_high_capturing_next``
     - words outside the capture's writes, or word 255 lost
   * - ``fb_high_clear_wins``, ``fb_high_clear_bit11``, ``fb_high_clear_dropped``
     - the W1C clear
   * - ``fb_high_no_reset``
     - no core reset of the flag
   * - ``fb_high_read_zero``
     - ``STATUS`` bit 12 reads 0
   * - ``version_two``
     - ``ID`` version left at 2

A set one cycle late and a flag reset by ``presetn`` were not planted: the first needs a new
register, the second has no one-line form in ``peq_regs``, which has no APB reset. The
bench's author planted the first by hand in a scratch copy, among eleven others, and the
bench failed each; the second was not tried.

Mutants
-------

The patched sources draw other mutants than ``rtl/``. In run 36 the benches caught 29 of 30
and 18 of 20 control mutants (bars 26 and 14). The new survivor, 96, drops the reset of
``u_sequencer.load_request_previous``. That flop samples ``load_request`` on every ``clk``
edge, and ``load_request`` is 0 while the core is in reset, so the flop holds 0 when any core
reset of the interface's minimum length (200 ns) ends, as the reset would have left it. Only
a reset shorter than one ``clk`` period could show the mutant, and the interface forbids
that, so no bench can catch it. The other two survivors are 7.0's (record "Bench").

Sign-off run 36
---------------

The clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of aa8eaf7 signed off both levels
in 86 minutes. It laid 7.0 out in ``build/flow`` and again in ``build/base`` (0fe38aa9 both
times), made the change on the base and rebuilt its final DEF 0f71ce4b byte for byte:

::

    SIGNOFF PASS peq: 31 passed; not applicable: frozen, levels, record
    signoff: every check passed
    base: build/base/6_final.def has MD5 0fe38aa929fe67ca698dca3cc6658bdb, the final DEF of release 7.0
    ECO: 49 nets differ from the start, on Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3
    PASS  frozen       14 of 14 items passed
    PASS  rebuilt      8 of 8 items passed
    PASS  faults       13 of 13 items passed
    SIGNOFF PASS peq_eco: 32 passed; not applicable: levels, record
    check_views: PASS
    report_spares: pass
    scan-shift: pass
    eqcheck: pass
    check-eco-def: build/flow_eco/6_final.def has MD5 0f71ce4b358b58f38a83d64b9dcca180, the final DEF of release 7.1
    signoff: peq and peq_eco passed every check

The merged GDS of 7.1 has the MD5 0f4127d7dc77c8f6ee8401d159dec769, and 7.0's is still
3203f72e0afbc2b6e8014d6a2f69bdeb.

Release runs
------------
Runs 37 and 38 are the release runs of release 7.1, the clean-checkout ``make signoff
SIGNOFF_ARGS=--release`` and ``make DESIGN=peq14 signoff SIGNOFF_ARGS=--release`` of the
release commit 77bfc5a, side by side on the machine, in 64 and 32 minutes. Each rebuilt its
final DEF and GDS byte for byte: ``peq`` 0fe38aa9 and 3203f72e (release 7.0, in both
``build/flow`` and ``build/base``), ``peq_eco`` 0f71ce4b and 0f4127d7 (release 7.1),
``peq14`` 26148d4a and d783188a (release 6.0). Every project check passed:

::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS peq: 32 passed; not applicable: frozen, levels
    signoff: every check passed
    PASS  rebuilt      8 of 8 items passed
    PASS  frozen       14 of 14 items passed
    PASS  faults       13 of 13 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS peq_eco: 33 passed; not applicable: levels
    check-eco-def: build/flow_eco/6_final.def has MD5 0f71ce4b358b58f38a83d64b9dcca180, the final DEF of release 7.1
    signoff: peq and peq_eco passed every check

    PASS  record       19 of 19 items passed
    SIGNOFF PASS peq14: 32 passed; not applicable: frozen, levels
    signoff: every check passed

``make ci`` from a fresh clone of 77bfc5a with an empty HOME printed ``ci: 18 passed, 0
failed`` in 18.2 minutes, beside the end of run 37.

What failed on the way
----------------------

Sign-off run 35 failed ``rebuilt`` and ``record`` for want of the views and record rows, and
the project's ``check-views`` on the order of the abstract's PIN statements: a layout read
back from DEF lists the supply pins first. The check now compares the PIN statements in the
order of their names, and ``check-views-fault`` still fails on a pin moved by one track.
The base's ``make base`` reran its ECO stage on every call, because its final DEF was named
by two rules; ``base`` is now a phony target.
