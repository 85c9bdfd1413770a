Derivative trial size
=====================

This record gives the trial synthesis of ``peq14`` at ``clk`` 6.51 ns beside
release 5.0's, on the RTL of commit 4440401 (the first with both
configurations). Both netlists come from the project's synthesis script at
the slow corner with the functional constraints. The 12-bit configuration of
that RTL synthesizes to a netlist byte-identical to release 5.0's (flow run
59's ``1_synth/peq_top.v``), with the same register record, cell list and
path report.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``peq`` 5.0
     - ``peq14`` trial
   * - Cells
     - 27,499
     - 28,731
   * - Registers
     - 3,381
     - 3,488
   * - Standard-cell area (um2)
     - 399,600
     - 414,747 (+3.8%)
   * - Area with the SRAMs (um2)
     - 682,999
     - 742,808
   * - Worst setup slack before repair (ns)
     - -0.545
     - -0.725
   * - Total negative slack before repair (ns)
     - -17.27
     - -15.45

By unit, with each SRAM wrapper's area including its macro (93,181 um2 for
a 256x64, 70,850 um2 for a 256x48):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells 5.0
     - Area 5.0 (um2)
     - Cells ``peq14``
     - Area ``peq14`` (um2)
     - Difference (um2)
   * - ``u_fir``
     - 12,533
     - 173,543
     - 12,494
     - 173,364
     - -179
   * - ``u_lms``
     - 6,607
     - 89,940
     - 7,154
     - 96,394
     - +6,454
   * - ``u_delay_est``
     - 5,302
     - 70,149
     - 5,908
     - 76,716
     - +6,566
   * - ``u_regs``
     - 1,088
     - 22,115
     - 1,128
     - 22,852
     - +737
   * - ``u_capture``
     - 210
     - 7,285
     - 220
     - 7,675
     - +390
   * - ``u_sram_fb0``, ``u_sram_fb1``
     - 103, 104
     - 73,716, 73,721
     - 117, 117
     - 96,486, 96,486
     - +22,770, +22,764
   * - ``u_sram_tx0``, ``u_sram_tx1``
     - 105, 104
     - 73,729, 73,723
     - 104, 104
     - 73,731, 73,731
     - +2, +7
   * - ``u_passthrough``, ``u_apb_bridge``, ``u_sequencer``, resets
     - 660
     - 19,073
     - 654
     - 19,013
     - -60
   * - Top-level glue
     - 683
     - 6,005
     - 731
     - 6,363
     - +358

The estimator (eight 24-bit accumulators against 22-bit ones) and the LMS
(four 15 x 10 multiply-accumulates and a 34-bit gradient register against
13 x 10 and 32 bits) carry nearly all of the growth, as the plan expected.

Against the plan
----------------

Release 5.0 placed 32,204 cells and finished with 499,987 um2 of standard
cells from 27,499 cells and 399,600 um2 at synthesis, factors of 1.171 and
1.251. The same factors give ``peq14`` about 33,650 placed cells and
519,000 um2, on the plan's 33,500 cells and 525,000 um2, and within the
ceilings of 67,000 cells and 546,000 um2. The size is neither padded nor
cut. The layout's own figures are in the record "First pass of peq14".

Paths before repair
-------------------

Synthesis times with ideal clocks and fan-out wires, before any repair. The
worst path of each class at 6.51 ns, with 5.0's in brackets:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path
     - Slack (ns)
   * - LMS product
     - ``u_lms.phase[1].phase_sample[1]`` to
       ``u_lms.multiply_accumulate.phase[1].phase_product[22]``
     - -0.725 (-0.545)
   * - Estimator accumulate
     - ``u_delay_est`` lag accumulators
     - -0.236 (-0.293)
   * - Filter result
     - ``u_fir`` F4 result
     - -0.234 (-0.220)
   * - Gradient sum
     - ``u_lms.multiply_accumulate.sum``
     - -0.228 (-0.115)
   * - Clip flag
     - ``u_regs.clipped_flag``
     - -0.205 (-0.271)
   * - LMS error
     - ``u_lms.phase_error``
     - -0.160 (-0.042)

In release 5.0 the LMS product class went from -0.545 ns here to +0.357 ns
after routing (record "Release 5.0"). The wider product is 0.18 ns longer, so
it is judged at placement with scan, gates, OCV and uncertainty in (record
"First pass of peq14") before any RTL split. A split that keeps every visible
time would form the product in two Booth halves and add them in the
accumulate stage.
