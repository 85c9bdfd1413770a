Release 6.0
===========

Release 6.0 holds ``peq`` of release 5.0 and the derivative ``peq14`` with 14-bit feedback.
This record sets ``peq14``'s first pass (flow run 63, sign-off run 26), its release layout
(flow run 65, sign-off run 28) and ``peq`` 5.0 (flow run 59, sign-off run 22, again in run 25)
side by side. The layout of run 65 differs from the first pass by the port loading of the
specification of ``peq14`` (record "Port loading of peq14"). The RTL, outline, floorplan and
clock structure are those of the first pass.

Timing
------

Worst setup slack of each class at slow with the flow's extraction (``make report-classes``
on each final layout), and sign-off's figures:

.. list-table::
   :header-rows: 1

   * - ns
     - ``peq14`` first pass
     - ``peq14`` release
     - ``peq`` 5.0
   * - Estimator accumulate
     - +0.371
     - +0.384
     - +0.337
   * - Memory read
     - +0.451
     - +0.468
     - +0.412
   * - LMS multiply-accumulate
     - +0.331
     - +0.377
     - +0.357
   * - Clock gate enable
     - +0.448
     - +0.419
     - +0.425
   * - Any path
     - +0.331
     - +0.343
     - +0.337
   * - Sign-off setup, func and shift at slow
     - +0.433, +0.758
     - +0.383, +0.383
     - +0.403, +0.596
   * - Sign-off hold at fast
     - +0.067
     - +0.055
     - +0.061

In the release layout the worst path of both modes is the crossing from ``pclk`` to ``clk``,
``u_apb_bridge.u_apb.hold_addr[5]`` to ``u_regs.rsp_rdata[0]``, bounded at one core period,
which is none of the four classes. It lies between the bridge band over the north row and the
register file, which placement put west of the middle in this run. The worst hold is a
return-path input register, ``u_passthrough.stage_data[61]``, as in 5.0.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure (``make check-clocks`` at slow)
     - ``peq14`` first pass
     - ``peq14`` release
     - ``peq`` 5.0
   * - Register insertion, mean
     - 1.249 ns
     - 1.295 ns
     - 1.319 ns
   * - Skew between registers
     - 0.146 ns
     - 0.121 ns
     - 0.149 ns
   * - SRAM advance
     - 0.570 to 0.579 ns
     - 0.535 to 0.541 ns
     - 0.556 to 0.564 ns
   * - Root of the ``clk`` tree
     - 654 um from the pin
     - at the pin
     - in the middle of the sinks
   * - Leaves over 130 um, widest
     - 17, 248 um
     - 18, 292 um
     - 6, 178 um
   * - Leaves across a memory row
     - 0
     - 0
     - 0

The release layout carries the wire from the ``clk`` pin to the middle of the block inside
its tree, which adds 0.046 ns to the mean. The widest leaf, ``clknet_leaf_5_u_regs__0001_``,
holds 6 register-file flops 292 um apart whose clock arrivals lie within 0.008 ns, so it was
not split.

Power, area and wire
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``peq14`` first pass
     - ``peq14`` release
     - ``peq`` 5.0
   * - Power at 6.51 ns, typical, workload (sign-off)
     - 46.72 mW
     - 47.39 mW
     - 45.78 mW
   * - Clock network, registers, logic, SRAMs (mW)
     - 5.66, 20.05, 8.05, 12.96
     - 5.73, 20.08, 8.63, 12.95
     - 5.42, 20.27, 8.89, 11.21
   * - Power at 6.94 ns, sign-off's timer, one session
     - not run
     - 44.47 mW
     - 42.97 mW
   * - Power at 6.51 ns, flow (``report-power-flow``)
     - 41.60 mW
     - 42.28 mW
     - 40.78 mW
   * - Standard-cell area, placed cells
     - 516,142 um2, 33,362
     - 521,467 um2, 33,671
     - 499,987 um2, 32,204
   * - Utilization
     - 52.8%
     - 53.1%
     - 53.2%
   * - Routed wire
     - 2,383,769 um
     - 2,348,653 um
     - 2,608,090 um
   * - Global-route overflow, all with free tracks
     - 151 tracks
     - 133 tracks on 132 edges
     - 544 tracks on 300 edges
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - Spares, reach to a flop and a gate group
     - 674, 94.6 and 93.1 um
     - 728 in 51 groups, 91.3 and 91.4 um
     - 618 in 43 groups, 93.0 and 94.4 um
   * - Static IR drop, VDD and VSS
     - 0.054% and 0.078%
     - 0.048% and 0.082%
     - 0.077% and 0.054%
   * - Largest signal pin load, slow
     - 0.291 pF (``scan_in[0]``)
     - 0.0097 pF (``pwdata[9]``)
     - 0.385 pF (``fb_in_data[32]``)
   * - ``clk`` pin load, slow
     - 0.108 pF
     - 0.019 pF
     - 0.139 pF

The 6.94 ns figures come from one session of sign-off's timer each, with sign-off's libraries
and wires (runs 22 and 27) and the activity of ``make report-power-flow`` at 6.94 ns. The same
sessions at 6.51 ns gave sign-off's 45.785 and 47.390 mW exactly. The derivative's goal is
50.0 mW at 6.51 ns, and its limits are 1,656,500 um2 of die and 527,900 um2 of cells.

Runs
----

- Flow run 64, the first try of the port loading, put a buffer at each clock pin ahead of the
  tree's root and was not kept (record "Port loading of peq14").
- Sign-off run 27, the clean-checkout ``make DESIGN=peq14 signoff SIGNOFF_ARGS=--record`` of
  fc1a694, gave SIGNOFF PASS with 31 checks passed (rebuilt 7 of 7) and final DEF 26148d4a.
  Of the project's checks after it, every one passed up to the equivalence check, whose
  netlist writer stopped on a held port net. Commit 3460de3 fixes the writer and changes no
  layout file.
- Sign-off run 28, the same on 3460de3, is the design run of ``peq14``. It passed every
  check and every project check and rebuilt the final DEF and GDS of flow run 65.
- Sign-off runs 29 and 30 are the release runs of both designs on the release commit cc8ab20,
  each SIGNOFF PASS with 32 checks passed, every recorded figure matched and every project
  check passing. Each rebuilt its final DEF and GDS byte for byte, and ``peq``'s are release
  5.0's.
- ``make DESIGN=peq14 base`` on clean checkouts of fc1a694 and of the design commit 3460de3
  rebuilt the final DEF 26148d4ab36f9f563356c1e63784f00f.

Not covered
-----------

The power at 6.94 ns has no make target. Density rules and metal fill were not run, the SRAMs
are black boxes to DRC and LVS, and the IR figure holds every TopMetal1 strap at an ideal
supply, as in release 5.0.
