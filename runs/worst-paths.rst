Worst paths of the final layout
===============================

``make report-paths`` times the final database of flow run 11 one mode and
one corner a session, in plain timing on the flow's own extraction, and
writes the tables below to ``build/flow/reports/paths/``. Sign-off run 4 read
the same layout. Its worst slack in each scene is given beside the flow's,
and the record "Flow and sign-off timing" explains the difference.

.. list-table::
   :header-rows: 1

   * - Scene
     - Flow run 11 (ns)
     - Sign-off run 4 (ns)
   * - func slow, setup
     - +0.868
     - +0.863
   * - shift slow, setup
     - +2.184
     - +2.260
   * - func fast, hold
     - +0.065
     - +0.059
   * - shift fast, hold
     - +0.065
     - +0.059

Setup in func at slow
---------------------

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Data (ns)
     - Skew (ns)
     - Stages
     - Startpoint to endpoint
   * - 0.868
     - 5.915
     - +0.463
     - 1
     - ``u_sram_fb1.u_macro/A_DOUT[22]`` to ``u_sram_fb1.rdata[22]``
   * - 0.986
     - 5.372
     - -0.042
     - 41
     - ``u_delay_est.sign_negative[7]`` to ``u_delay_est.lag[3].accumulator[20]``
   * - 1.047
     - 5.316
     - -0.040
     - 40
     - the same to ``accumulator[21]``
   * - 1.056
     - 5.297
     - -0.041
     - 40
     - the same to ``accumulator[19]``
   * - 1.086
     - 5.271
     - -0.040
     - 39
     - the same to ``accumulator[18]``

The SRAM read path is limited by the macro, whose read takes 5.56 ns at slow,
and by the 0.41 ns setup of the scan flop that takes the data. The 0.46 ns
of skew is the SRAM clock advance. A faster memory branch, with the port
buffer driving the channel buffer over a wider wire, would add to the
advance, which the record "Clock tree" bounds at about 0.6 ns from the west
pin.

The next four are one accumulator of the delay estimator, which adds or
subtracts four feedback samples a clock into a 22-bit sum. The synthesized
carry chain runs through about 40 cells. Carry-save addition of the four
terms ahead of one carry-propagate add would shorten it, but the RTL is
frozen and the path has 0.99 ns to spare.

Setup in shift at slow
----------------------

The worst shift path is the bounded crossing from
``u_apb_bridge.u_apb.hold_addr[4]`` to ``u_lms.tx_index[3]``, +2.184 ns on a
6.94 ns bound, 17 stages, data 4.415 ns. The core decodes the held address
into the LMS read index in the same cycle as the synchronized request. Every
other shift path has over 27 ns of its 40 ns period to spare. Nothing needs
trying.

Hold at fast
------------

The five worst hold paths are the same in both modes.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Data (ns)
     - Stages
     - Startpoint to endpoint
   * - 0.065
     - 0.038
     - 1
     - ``scan_in[8]`` to ``u_apb_bridge.u_apb.hold_addr[3]/SCD``
   * - 0.075
     - 0.089
     - 1
     - ``rp_in_data[84]`` to ``u_passthrough.stage_data[84]``
   * - 0.076
     - 0.088
     - 1
     - ``rp_in_data[12]`` to ``u_passthrough.stage_data[12]``
   * - 0.076
     - 0.085
     - 1
     - ``rp_in_data[1]`` to ``u_passthrough.stage_data[1]``
   * - 0.078
     - 0.084
     - 1
     - ``rp_in_data[23]`` to ``u_passthrough.stage_data[23]``

All five start at an input port with a minimum input delay of 0 and end at
the port register behind the input buffer. Hold repair holds them at its
20 ps margin above the 50 ps uncertainty. In sign-off the worst is
``rp_in_data[84]`` at +0.059 ns, 16 ps below the flow, because sign-off counts
the port's delay from a register behind a coefficient-bank clock gate whose
early arrival is 16 ps sooner. A margin of 50 ps at the ports in hold repair
would cover that.

Core reset tree
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Data (ns)
     - Stages
     - Endpoint
   * - Recovery, func at slow
     - 1.532
     - 4.902
     - 20
     - ``u_fir.operand[1]/RESET_B``
   * - Removal, func at fast
     - 0.524
     - 0.523
     - 6
     - ``u_lms.window[102]/RESET_B``

The core reset leaves ``u_core_reset.second`` and reaches 2,634 reset pins
through a chain of repair buffers, 18 deep to the filter's operand
registers. A buffer tree built like a clock tree, or a copy of the second
synchronizer stage for each region, would cut the recovery path to about six
stages. In shift mode the resets are held inactive, so the tree has no
recovery or removal check there.

Release 1.1 builds that tree at placement: 5 balanced levels from the bypass
mux behind ``u_core_reset.second``, where the flow reads the worst recovery
at +4.33 ns and removal at +0.61 ns (record "Release 1.1 area and power
recovery").

Crossing bounds
---------------

.. list-table::
   :header-rows: 1

   * - Bound
     - Endpoints
     - Worst slack at slow (ns)
     - Worst path
   * - ``pclk`` to ``clk``, 6.94 ns
     - 338
     - 2.184
     - ``hold_addr[4]`` to ``u_lms.tx_index[3]``
   * - ``clk`` to ``pclk``, 6.94 ns
     - 36
     - 5.131
     - ``u_apb_bridge.u_core.response_err`` to
       ``u_apb_bridge.u_apb.prdata[24]``

Both bounds hold in func and in shift with the same slack, since the bounds
leave out the clock latency.
