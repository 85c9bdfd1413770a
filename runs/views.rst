Hand-off views
==============

This record describes the hand-off views of release 5.0, written by ``make
views`` from the final layout of flow run 59 (commit e479c8c) and committed
in ``views/``.

``make views`` writes the views of the final layout, and ``make
check-views`` reads them back as an integrator would: LEF against GDS, the
netlist against the kit's Liberty and the SRAM model, each SPEF against the
netlist, the hand-off SDCs alone on the netlist, and a top that instantiates
``peq_top`` from each Liberty model with the specification's budgets as port
delays. One corner is loaded in each session. On the 5.0 views it printed,
in short:

::

  check_views: LEF and GDS: 431 pins agree in name, layer and place, on Metal2, Metal3, TopMetal1
  check_views: slow netlist: 80531 instances of 55 cells, 0 without a model
  check_views: slow SPEF: 31708 of 32164 nets annotated, 456 without a load, 0 loaded nets missing, 0 partly annotated
  check_views: slow netlist: func SDC reads alone, and its reference registers take clk at 1.252 to 1.384 ns and pclk at 0.405 to 0.448 ns
  check_views: slow func top: 415 ports timed, input setup +0.148 ns (fb_in_data[7]), input hold +0.279 ns (rp_in_data[11]), output setup +0.832 ns (tx_out_data[38]), output hold +0.452 ns (tx_out_data[4])
  check_views: fast func top: 415 ports timed, input setup +1.789 ns (fb_in_data[32]), input hold +0.049 ns (rp_in_data[11]), output setup +2.087 ns (tx_out_data[38]), output hold +0.155 ns (tx_out_data[4])
  check_views: slow clock-to-output of tx_out_data: Liberty 2.107 to 3.220 ns, flat 2.078 to 3.189 ns over 40 ports, largest difference +1.4% at tx_out_data[2]
  check_views: fast clock-to-output of rp_out_data: Liberty 0.908 to 1.176 ns, flat 0.892 to 1.160 ns over 96 ports, largest difference +1.8% at rp_out_data[0]
  check_views: PASS

The netlist's 80,531 instances are the 32,204 placed cells, the four SRAMs
and 48,323 decap cells (``sg13g2_decap_4`` and ``sg13g2_decap_8``). The top
leaves ``paddr[1:0]``, ``pwdata[31:24]``, ``scan_en`` and ``test_mode``
untimed, and in ``shift`` also the two resets, which the mode holds constant.
A net with a driver and no load has no wire, so the SPEF has nothing for it.
In release 1.0 there were 10 such nets, the outputs of the input buffers on
the unread ``paddr[1:0]`` and ``pwdata[31:24]``. The 456 of release 5.0 were
not listed.

The smallest input setup margin of the top, +0.148 ns at ``fb_in_data[7]``,
is on the port of the worst flat path, which has +0.400 ns (record "Worst
paths of the final layout").

The model's input pin ``fb_in_data[7]`` has a capacitance of 0.3347 pF, which is the
whole port net: 0.324 pF of wire from the pin (x 0.36 um) to the input buffer ``input46``
(x 1,284.96 um), which the placer put 418 um east of the capture register it drives, and
the buffer's gate. Every one of the 88 transmit and feedback input buffers lies 403 to
1,404 um east of its west-edge pin (median 1,290 um), while the return-path buffers stand
at their pins. Both readings, slow corner, ``func``:

::

  top on the model   4.4838 ^ input external delay
                     0.7743  5.2581 ^ fb_in_data[7] (in)          0.3347 pF, slew 1.057
                    -0.9738  5.4062   library setup time (arc at clock slew 0.125, data slew 1.057)
                     0.1481  slack
  flat, run 22 wires 4.4824 ^ input external delay
                     0.3803  4.8628 ^ fb_in_data[7] (in)          0.324 pF, slew 0.919
                     0.7090  5.5718 ^ input46/A                   slew 1.602
                     0.9884  6.5602 ^ input46/X
                     0.0649  6.6251 ^ u_capture.fb_word[7]$_DFF_P_/D
                     7.7717 capture clock, -0.5363 setup, 0.4003 slack

The arc's table (``template_66``, rise) holds 0.93694 and 1.00818 at clock slew 0.0966
and 0.90785 and 0.97909 at 0.174, for data slews 0.6408 and 1.263, which gives 0.9738.
Timing the same arc flat without derate, from an ideal ramp of 1.057 ns at the pin and
0.125 ns at ``clk``, gives 0.9635: 0.645 ns of wire, 0.998 ns of buffer, 0.061 ns to the
flop and 0.537 ns of setup, less 1.277 ns of clock. The 0.252 ns between the two readings
is +0.394 ns of driver delay into the lumped capacitance, -0.143 ns inside the arc, mostly
the 5% derate that flat timing puts on its 1.70 ns of data and 1.28 ns of clock, and
+0.001 ns of reference clock. The model was left as it is, since a Liberty pin cannot carry the
wire's resistance, and the integration notes state the sign.

.. list-table::
   :header-rows: 1

   * - Model against flat timing, same reference register, views' parasitics
     - Slow
     - Fast
   * - Setup, ``fb_in_data``
     - -0.290 to +0.017 ns
     - -0.095 to +0.008 ns
   * - Hold, ``fb_in_data``
     - -0.021 to +0.216 ns
     - -0.010 to +0.065 ns
   * - Setup, ``rp_in_data``
     - +0.018 to +0.025 ns
     - +0.009 to +0.014 ns
   * - Hold, ``rp_in_data``
     - -0.027 to -0.022 ns
     - -0.015 to -0.011 ns


Releases 4.0 and 5.0
--------------------

Release 5.0 is a drop-in replacement for 4.0 (commit 9baa3e6). ``make
check-pins`` compares the 5.0 LEF with the 4.0 one and judges everything but
the antenna figures:

::

  check_pins: PASS, macro, size and 431 pins (506 rectangles) equal, OBS (6 rectangles) equal
  check_pins: antenna figures differ on 429 of 429 signal pins; largest ANTENNAMAXAREACAR
    built 1455.523243 (tx_in_data[33], Metal5), released 1514.814334 (tx_in_data[9], Metal5) (not judged)

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0
     - 5.0
   * - Size, pins, pin rectangles and obstruction rectangles
     - 1,513.92 x 1,009.26 um, 431, 506 and 6
     - equal
   * - Largest ``ANTENNAMAXAREACAR``
     - 1,514.8 on ``tx_in_data[9]``
     - 1,455.5 on ``tx_in_data[33]``
   * - ``clk`` period in the hand-off SDC
     - 6.94 ns
     - 6.51 ns
   * - Liberty ``clk`` insertion, slow
     - 0.65 to 1.32 ns
     - 0.63 to 1.26 ns
   * - Liberty ``clk`` insertion, fast
     - 0.28 to 0.58 ns
     - 0.26 to 0.58 ns
   * - Liberty clock-to-output against flat timing, largest difference
     - within 2.0% (sign-off run 20)
     - +1.4% at slow, +1.8% at fast

The Liberty insertion figures are the ``clk`` clock-tree arcs at the smallest
input slew. You can place 5.0 where 4.0 stood, but the timing arcs, the SDCs
and the antenna figures are new, so run your timing and antenna checks again
with the 5.0 views.

Failures seen before release 1.0
--------------------------------

The check was seen to fail on scratch copies of the views of flow run 9,
each with exit 1:

.. list-table::
   :header-rows: 1

   * - Bad view
     - What it printed
   * - Slow Liberty, ``tx_out_data[5]`` late rise table raised by 0.5 ns
     - the Liberty differs from flat timing by more than 5% (+11.7%)
   * - LEF without ``rp_out_data[7]``
     - 1 GDS labels have no LEF pin, and the pin is not in both the model
       and the LEF
   * - Slow SPEF without the net of ``tx_out_data[5]``
     - no parasitics for ``tx_out_data[5]``
   * - Slow model copied over the fast one
     - input hold missed at 194 ports, output setup at 65, clock-to-output
       off by 145%
   * - No views at all
     - a missing-file finding for every input, and ``FAIL, 10 findings``

Sign-off's ``rebuilt`` check, with a scratch configuration pointing at the
edited Liberty, failed with ``tx_out_data[5]/timing/cell_rise/values
(4.16094 against 4.66094)``.

Two faults in the views were found and fixed then. The Liberty models had
been written under the layout tool's sign-off aim, which put its margins into
the arcs, and the hand-off SDC chose its reference registers before the
parasitics were read. Both now read plain timing over the extracted wires.
A shift-mode Liberty model was also compared with the functional one on the
1.0 layout. Only the reset recovery arcs differed, and those the mode holds
constant, so the functional models serve both modes.

Not checked
-----------

- The 456 nets without a load were not listed.
- The shift-mode model was not compared again on the 5.0 layout.
- The pin-order file is not compared with the LEF directly. ``make
  check-floorplan`` holds the placed pins to it, and the LEF is equal to
  4.0's.
- The Liberty models carry no derate or uncertainty, as the integration
  notes say.
