Release 2.2
===========

This record describes release 2.2, built by flow runs 36 to 40 and read by
sign-off run 16 (commit 2b44e81), against release 2.1 (sign-off run 14).
Later layouts are described in the records of their releases.

Release 2.2 adds the sticky clip flag ``STATUS.CLIPPED`` and reads version 2
in ``ID``, and makes the change in metal alone on the layout of release 2.1,
with the spare cells that 2.1 placed. Cells, fill, SRAMs, supply straps,
pins and outline are those of 2.1. The design commit is 2b44e81 (flow
run 40). Sign-off run 16, a clean-checkout ``make signoff SIGNOFF_ARGS=--record``
of it, gave SIGNOFF PASS with 32 checks passed and every project check
passing, and wrote ``runs/signoff.csv``.

The function
------------

The filter saturates each output sample to 10 bits, and the LMS can take a
coefficient set above unity gain, so the DAC input can clip. Until 2.1
software had no way to see that it happened. The RTL change is the smallest
that gives the flag:

- ``peq_fir_phase`` brings out ``clipping``, the compare that already chose
  the saturated value (the rounded sum's bits 14 to 9 differ).
- ``peq_fir`` ORs the four phases and qualifies them with ``stage_valid[2]``,
  the valid flag of the word being rounded (F4).
- ``peq_regs`` holds ``clipped_flag`` like the three W1C flags, with the set
  winning over a clear in the same cycle, reads it as bit 11 of ``STATUS``
  and reads 2 as the version.

That is one register and a few gates, and no path of the filter changes. The
flag is set at the edge that loads the result register, one cycle before the
word reaches ``tx_out_data`` (Hanoi-PEQ interface, Registers).

The base
--------

The RTL of 2.2 no longer synthesizes to the netlist of 2.1, so the start of
the change is laid out again from the 2.1 netlist, which ``base/peq_top.v``
holds as a generated file (synthesis of the RTL of 3aefab8). ``make base``
runs the unchanged layout stages on it in ``build/base`` and checks the
final DEF's MD5:

::

    base: build/base/6_final.def has MD5 d039937d754565f3314a2774fa02b8ab, the final DEF of release 2.1

A clean checkout of 3aefab8 itself, flow from its RTL, gave the same MD5 in
this session.

The change in metal
-------------------

``flow/peq/metal_eco.tcl`` finds the nets by query in the base, connects 24
spares as mapped by hand, and writes ``views/peq_top_eco.tsv`` with every pin
of every used spare. ``make eco`` runs it on the rebuilt base, and the equivalence check
and sign-off's ``equiv`` prove the result equal to the synthesized 2.2 RTL.

.. list-table::
   :header-rows: 1

   * - Group
     - Spares
     - Become
   * - 10
     - nor2, inv, nand2, buf_4
     - phase 0 in range (the inverter turns the phase's low saturation back,
       since the net itself already drives 8 inputs), phases 0 and 1
       clipped, and the flag's buffer to the register file
   * - 4
     - nor2, nand2, o21ai, a22oi, a21oi, sdfrbpq, buf_4
     - phase 1 in range, phases 2 and 3 clipped, the set, the hold and the
       next state of the flag, the flag, and its clock leaf
   * - 0
     - nor2, buf_4
     - phase 2 in range and its buffer
   * - 2
     - a21oi, buf_4
     - phase 3 in range (as a NOR with one AND input held high, since the
       router cannot reach the group's NOR output past the held wiring) and
       its buffer
   * - 13
     - buf_4
     - the valid flag of the word being rounded, buffered out of the
       filter's control
   * - 37
     - nand2, buf_4, mux2
     - the clear (a STATUS write with bit 11 set) and its buffer, and the
       read of ``ID`` without a window answer
   * - 29
     - nor2, mux2, a21oi, inv
     - the decode of ``ID``, bit 9 of the read data, and bit 11's register
       value
   * - 23
     - mux2
     - bit 8 of the read data

The groups come from where the nets are. The set path runs from the end of
each phase's rounding adder, with about 1.0 to 1.4 ns of slack at the taps,
through five gates to the flag, so the flag sits in group 4 between phases 0
and 1, each phase's in-range gate sits in the group nearest its saturation
logic, and the nets longer than about 150 um on that path get a group's
buffer. The clear, the read and the ``ID`` logic sit in the register column
beside the gates they join. Bit 8 is cleared through the read gate's input
with the most slack, and bit 9 through its inverted register value, since
their window-data inputs carry the read path's worst slack.

The flag is a full member of the design:

.. list-table::
   :header-rows: 1

   * - Pin
     - Connection
   * - CLK
     - ``eco_clipped_clock``, from ``spare_04_buf_4_1`` on the branch
       ``clknet_5_16__f_clk``. Every ungated leaf near the flag already
       drives the kit's limit of 8 inputs, so the flag gets a leaf of its
       own on the branch that feeds its chain neighbour's leaf. Arrival
       1.196 ns at slow and 0.537 ns at fast (the neighbour's leaf 1.237
       and 0.557 ns).
   * - RESET_B
     - ``core_reset_tree_north_4_126_net``, the nearest leaf of the core
       reset tree with room for another input
   * - SCE
     - ``net23866``, the ``scan_en`` net of the chain neighbour
   * - SCD, Q
     - the link from ``u_fir.phases[1].u_phase.u_tree.last_rows[32]`` to
       ``u_fir.out_data[27]`` in ``clk`` chain 0, which grows from 412 to
       413 flops. The other chains keep their lengths (413, 412, 412, 412,
       413, 412, 412 and 78 on ``pclk``), and the locked scan bench shifts
       through all nine (``make netlist-checks``).

Routing
-------

Only the 70 nets whose pins changed are routed, 24 of them new. Every other
net is made special for the router, with its wiring copied into special
wires, so that it cannot be moved. Each of the 21 tapped nets keeps its
wiring: its new pins are routed as a branch to a pin drawn on a Metal2 or
Metal3 segment of that wiring, which is held with a 1.6 um gap at the point,
and the branch's wiring is joined to the net's entry of the base DEF. The
clock branch ``clknet_5_16__f_clk`` runs on Metal4 and Metal5 only, so its
branch starts on Metal4. The 25 nets that lost a pin (tie nets of the used
groups, the chain link, and three read-path nets) are routed whole. The
router works on Metal2 to Metal4 and leaves 0 violations, and the joined
layout has no antenna violation. The changed nets are spliced into the base
DEF, whose other 31,814 net entries stay byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Routing
     - Set path slack (flow)
     - Layers changed
     - Result
   * - 36
     - every changed net routed whole on Metal2 and Metal3
     - -0.288 ns
     - Metal1 to Metal5, Via1 to Via4
     - phase 3's NOR on its low saturation net, a ``nor2b_1`` with 5
       loads, gave 0.82 ns of slew; 9 fanout violations
   * - 37
     - tapped nets kept whole by the router, Metal2 to Metal5
     - -0.014 ns
     - Metal1 to Metal5, Via1 to Via4
     - a stronger copy of phase 3's low saturation (``nor2b_2``); the read
       of bit 9 through a far MUX missed by 0.16 ns
   * - 38
     - as run 37
     - +0.030 ns
     - Metal1 to Metal5, Via1 to Via4
     - taps and leaves chosen under the fanout limit of 8, the flag on a
       leaf of its own
   * - 39
     - as run 37
     - +0.201 ns
     - Metal1 to Metal5, Via1 to Via4
     - phases 2 and 3 buffered to a NAND beside the flag; the router still
       redrew tapped nets on Metal4 and Metal5
   * - 40
     - branches from held wiring, Metal2 to Metal4
     - +0.142 ns
     - Metal1 to Metal4, Via1 to Via3
     - chosen

Run 39 passed every layout check of sign-off (partial run on the flow's
build, DRC aside). Its 9 changed masks led to run 40, which leaves Via4,
Metal5 and the top metals as in 2.1: sign-off's frozen check holds those
layers equal to the start.

Sign-off
--------

Sign-off run 16 rebuilt the base from the committed netlist with the 2.1
MD5, then the change, and gave the final DEF the MD5
b185f22fa89e1d705d5cd8fc1200ab1b, equal to the flow run's. Its frozen check:

::

    PASS  frozen       10 of 10 items passed, 371 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 70

``nets_rerouted`` equals the change's own count of 70 changed nets. The
check keeps ``base_layers``, ``pins``, ``pin_order`` and ``outline``, and
holds Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 equal to the
start. The masks that differ are Metal1, Via1, Metal2, Via2, Metal3, Via3 and
Metal4.

The new paths, on the flow's timing of the final layout at slow (the worst
path through each net of the change):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slack
   * - Phase 0 saturation to the flag
     - +0.142 ns
   * - Phase 1 saturation to the flag
     - +0.400 ns
   * - Phase 2 saturation to the flag
     - +0.235 ns
   * - Phase 3 saturation to the flag
     - +0.216 ns
   * - Valid flag of the rounded word to the flag
     - +4.837 ns
   * - STATUS clear to the flag
     - +1.289 ns
   * - Flag to read data bit 11
     - +4.636 ns
   * - ``ID`` read to read data bits 8 and 9
     - +1.954 ns
   * - Flag's D and SCD at fast, hold
     - +0.328 and +0.214 ns

The design's worst paths stay those of 2.1, at +0.172 ns at slow in
sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (sign-off run 14)
     - 2.2 (sign-off run 16)
   * - Placed cells, cell area
     - 31,837, 496,516 um2
     - 31,837, 496,516 um2
   * - Power, workload at typical
     - 43.66 mW
     - 43.68 mW
   * - of which registers, clock network, SRAMs, spare cells
     - 19.0, 5.5, 10.5 and 0.0001 mW
     - 19.0, 5.5, 10.5 and 0.013 mW
   * - Setup slack, func and shift at slow
     - +0.172 and +0.782 ns
     - +0.172 and +0.779 ns
   * - Hold slack, fast, both modes
     - +0.072 ns
     - +0.072 ns
   * - ``clk`` insertion at slow, mean and range (``make check-clocks``)
     - 1.223 ns, 1.138 to 1.407 ns
     - 1.224 ns, 1.142 to 1.407 ns
   * - ``clk`` skew at slow, port registers
     - 0.269 ns, 0.222 ns
     - 0.265 ns, 0.222 ns
   * - SRAM clock advance at slow
     - 0.56 to 0.57 ns
     - 0.56 to 0.57 ns
   * - Static IR drop, VDD and VSS
     - 0.041% and 0.101%
     - 0.041% and 0.101%
   * - DRC, LVS, antennas
     - 0 markers (862 rules), 10 of 10, 0
     - 0 markers (862 rules), 10 of 10, 0
   * - Spares, used and left
     - 0 and 577
     - 24 and 553
   * - Largest distance to a spare flop left, to a gate group
     - 97.5 um, 96.6 um
     - 148.3 um, 96.6 um
   * - Scan chains on ``clk``
     - 412, 413, 412, 412, 412, 413, 412, 412
     - 413, 413, 412, 412, 412, 413, 412, 412

The new leaf adds one sink at 1.196 ns and loads the branch
``clknet_5_16__f_clk`` by one buffer input, which moved that branch's leaves
by about 4 ps, so the skew fell by 4 ps. Power on the workload rose by
0.02 mW, most of it the clip logic's spares.

Not checked: gate-level timing of the read-timing rule of the interface
(the bench checks it in RTL and on the netlists without delays), and the
same-cycle set and clear, which the bench can place only under an
assumption about the bridge's execution cycle (runs record "Bench,
coverage and mutants").

Finding: the 2.1 worst paths and the read-strip buffers
-------------------------------------------------------

Sign-off of 2.1 (run 14) read +0.172 ns, where run 34 read +0.454 ns before
the read-strip buffers went in. The 2.1 final layout has three such buffers
(``clkbuf_row_*``), with five registers behind them:
``u_fir.operand[254]``, ``u_fir.port_data[24]``, ``u_sram_fb1.rdata[4]``,
``u_sram_fb1.rdata[15]`` and ``u_sram_tx1.rdata[37]`` (the 2.1 record
counted seven at the clock stage). Their clocks arrive at 1.37 to 1.41 ns
at slow, against 1.14 to 1.28 ns for the rest (the flow's extraction, read
as ``make check-clocks`` reads them). With sign-off's parasitics their own
paths keep at least 1.36 ns of setup slack and 1.06 ns of hold slack.

The 2.1 worst paths neither launch nor capture at those registers. The worst
runs from ``u_capture.tx_read_2[0]`` (clock 1.19 ns) to
``u_regs.rsp_rdata[20]`` (clock 1.20 ns) at +0.170 ns, the next to
``rsp_rdata[19]`` at +0.288 ns, and then the delay estimator's accumulators
from +0.398 ns. So the drop from run 34 does not come from the late clock of
the buffered registers. Run 34's worst path was not kept, so what moved the
window-read path from the capture unit to the read data between the two runs
was not traced. The skew over budget does come from those registers, and the
specification's Clock tree budget gives the fix at the cause for the next base
change.
