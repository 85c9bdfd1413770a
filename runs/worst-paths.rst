Worst paths of the final layout
===============================

This record describes the final layout of release 5.0, flow run 59 (commit
e479c8c), read with the parasitics of sign-off run 22.

``make report-paths`` times the final database one mode and one corner a
session and writes the worst paths of each group to
``build/flow/reports/paths/``, with a summary in ``6_final.summary``. Late
checks are read at the slow corner and early ones at the fast corner. For
this record it read sign-off run 22's parasitics (``REPORT_PARASITICS``)
instead of the flow's own extraction. Sign-off is the authority, and its
worst slack in each scene stands beside the report's.

.. list-table::
   :header-rows: 1

   * - Scene
     - ``make report-paths`` (ns)
     - Sign-off run 22 (ns)
     - Release 4.0, sign-off run 20 (ns)
   * - ``func`` slow, setup
     - +0.400
     - +0.403
     - +0.443
   * - ``shift`` slow, setup
     - +0.596
     - +0.596
     - +0.564
   * - ``func`` fast, hold
     - +0.060 (+0.023 before the fix below)
     - +0.061
     - +0.068
   * - ``shift`` fast, hold
     - +0.060 (+0.023 before the fix below)
     - +0.061
     - +0.068

Setup in func at slow
---------------------

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Data (ns)
     - Skew (ns)
     - Stages
     - Startpoint to endpoint
   * - 0.400
     - 1.762
     -
     - 1
     - ``fb_in_data[7]`` to ``u_capture.fb_word[7]``
   * - 0.407
     - 5.905
     - +0.416
     - 2
     - ``u_sram_fb0.u_macro/A_DOUT[41]`` to ``u_sram_fb0.rdata[41]``
   * - 0.413
     - 5.930
     - +0.454
     - 2
     - ``u_sram_tx0.u_macro/A_DOUT[47]`` to ``u_sram_tx0.rdata[47]``
   * - 0.415
     - 5.378
     - -0.166
     - 28
     - ``u_delay_est.first_3`` to ``u_delay_est.lag[5].accumulator[20]``
   * - 0.416
     - 5.361
     - -0.174
     - 26
     - ``u_delay_est.first_3`` to ``u_delay_est.lag[1].accumulator[20]``
   * - 0.437
     - 5.430
     - -0.099
     - 34
     - ``u_fir.phases[2].u_phase.u_tree.last_rows[25]`` to
       ``u_regs.clipped_flag``
   * - 0.440
     - 5.475
     - -0.055
     - 29
     - ``u_lms.error_offset[0]`` to ``u_lms.phase[3].phase_error[12]``
   * - 0.442
     - 4.516
     - -0.814
     - 9
     - ``u_sequencer.settle_count[7]`` to ``u_capture.u_port_gate.u_cell/GATE``

Skew is capture minus launch latency. Of the worst 20 paths, 10 are the
estimator's accumulate, 6 the memory read and 4 others.

The worst path is an input. The 3.1 ns budget of ``fb_in_data[7]`` is counted
from the clock of a reference register (1.382 ns here), and the port reaches
``u_capture.fb_word[7]`` through its input buffer (``input46``,
``sg13g2_buf_1``). That buffer drives 0.136 pF at a slew of 0.86 ns and takes
1.70 ns, and the capture flop needs 0.54 ns of setup at that slew. The path
keeps +0.40 ns and was left as it is.

``make report-classes`` gives the worst path of each class with its cells
(the launching register or macro included), its cell and wire delay, and its
clock share, capture minus launch latency. With sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Class
     - 5.0, sign-off run 22's parasitics
     - 4.0, sign-off run 20's parasitics
   * - Estimator accumulate
     - +0.415 ns, 29 cells, cell 5.314 ns, wire 0.064 ns over 1,245 um,
       clock -0.166 ns
     - +0.443 ns
   * - Memory read
     - +0.407 ns, macro and 2 cells, cell 5.881 ns with the access, clock
       +0.416 ns
     - +0.456 ns
   * - LMS multiply-accumulate
     - +0.443 ns, 24 cells, clock -0.029 ns
     - +0.449 ns, this class and the next together
   * - Clock gate enable
     - +0.442 ns, 10 cells, clock -0.814 ns
     - as above

The estimator adds or subtracts four feedback samples a clock into a 22-bit
sum, and synthesis builds the carry through about 28 cells. Carry-save
addition of the four terms ahead of one carry-propagate add would shorten it.
The RTL is that of release 4.0, since no class fell under the +0.1 ns aim.
The memory read is the macro's access, 5.56 ns at slow from its clock pin,
and two inverters that take 0.32 ns. Its read register takes the clock
0.42 ns after the macro, because the macro runs on the SRAM clock advance
(record "Clock tree"). The gate enable loses 0.81 ns to the early clock of
the gate.

Setup in shift at slow
----------------------

The worst ``shift`` path is the bounded crossing from
``u_apb_bridge.u_apb.hold_addr[9]`` to ``u_lms.coefficient[7].weight[10]``,
+0.596 ns on the 6.51 ns bound, 13 stages and 5.335 ns of data. The core
decodes the held address into the write of an LMS weight in the cycle of the
synchronized request. The bound leaves out the clock latency, so the path has
the same slack in ``func``.

Hold at fast
------------

The five worst hold paths are the same in both modes.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Data (ns)
     - Stages
     - Startpoint to endpoint
   * - 0.023
     - 0.060
     - 1
     - ``rp_in_data[53]`` to ``u_passthrough.stage_data[53]``
   * - 0.024
     - 0.068
     - 1
     - ``rp_in_data[30]`` to ``u_passthrough.stage_data[30]``
   * - 0.024
     - 0.064
     - 1
     - ``rp_in_data[11]`` to ``u_passthrough.stage_data[11]``
   * - 0.026
     - 0.073
     - 1
     - ``rp_in_data[17]`` to ``u_passthrough.stage_data[17]``
   * - 0.026
     - 0.067
     - 1
     - ``rp_in_data[61]`` to ``u_passthrough.stage_data[61]``

All five start at a return-path input with a minimum input delay of 0 and
end at the pass-through's first stage behind the input buffer. On the worst
of them the report gives +0.023 ns and sign-off +0.061 ns, so the report is
the more pessimistic here. In release 4.0 it was the other way round
(``make report-paths`` +0.086 ns, sign-off +0.068 ns). In the report the
input delay counts from the clock of ``u_delay_est.feedback[13]``, which
arrives at 0.504 ns, and the port register takes the clock at 0.611 ns:

::

  0.504 ^ u_delay_est.feedback[13]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
  0.504 v input external delay
  0.591 v u_passthrough.stage_data[53]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  0.611 ^ u_passthrough.stage_data[53]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  0.023   slack (MET)

The difference from sign-off was traced after the release.

Both timers read the same path with the same parasitics, SRAM view (the kit's -55 C model),
5% derates, 0.05 ns hold uncertainty, propagated clocks and no reconvergence credit. The
data take 0.087 ns from the port to the D pin and the capture clock arrives at 0.611 ns in
both. Only the register that the budget counts from differs. Both pick the register nearest
the mean clock arrival as the constraints are read, and ``make report-paths`` read them
before the wires, where ``u_delay_est.feedback[13]`` lay near the mean. Over the wires its
clock arrives at 0.504 ns, 0.037 ns before sign-off's ``u_delay_est.peak_search.snapshot[115]``
at 0.541 ns. The report now reads the constraints again over the wires and fails unless each
clock's budgets count from one register. It then counts from
``u_delay_est.peak_search.snapshot[2]``, at 0.541 ns.

.. list-table::
   :header-rows: 1

   * - Scene
     - Before (ns)
     - After (ns)
     - Sign-off run 22 (ns)
   * - ``func`` slow, setup
     - +0.400
     - +0.406
     - +0.403
   * - ``shift`` slow, setup
     - +0.596
     - +0.596
     - +0.596
   * - ``func`` and ``shift`` fast, hold
     - +0.023
     - +0.060
     - +0.061

With the flow's own extraction the hold reads +0.059 ns. Release 4.0 was not run again.

Other groups
------------

.. list-table::
   :header-rows: 1

   * - Group, corner
     - Slack (ns)
     - Endpoint
   * - Recovery, slow
     - +3.551
     - ``u_delay_est.lag[0].accumulator[8]/RESET_B``
   * - Removal, fast
     - +0.727
     - ``u_fir.phases[2].u_phase.u_tree.cut_rows[74]/RESET_B``
   * - Memory inputs, setup at slow
     - +0.481
     - ``u_sram_tx1.u_macro/A_MEN``
   * - Memory inputs, hold at fast
     - +0.098
     - ``u_sram_tx0.u_macro/A_DIN[17]``
   * - Memory read, hold at fast
     - +1.511
     - ``u_sram_tx1.rdata[3]``
   * - ``pclk`` to ``clk``, 6.51 ns bound, slow
     - +0.596
     - ``u_lms.coefficient[7].weight[10]``
   * - ``clk`` to ``pclk``, 6.51 ns bound, slow
     - +4.900
     - ``u_apb_bridge.u_apb.prdata[19]``

The core reset leaves ``u_core_reset.second`` through the test bypass mux and
the balanced tree that the placement stage builds, 7 stages to every reset
pin. Release 1.0 (flow run 11) reached the reset pins through a chain of
repair buffers 20 stages deep to the filter's operand registers, with
+1.532 ns of recovery at 6.94 ns, and release 1.1 built the tree. In
``shift`` the resets are held inactive, so the tree has no recovery or
removal check there. The crossing bounds hold in both modes with the same
slack.

Not checked
-----------

- The hold difference between the report and sign-off, above.
- The typical corner.
- The ``shift`` setup paths inside one clock. The report lists only the worst
  path of the group, which is the bounded crossing.
