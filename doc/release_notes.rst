Hanoi-PEQ release notes
=======================

Each release of Hanoi-PEQ is named by its commit on the ``main`` branch. The
design commit holds the design files that the record run (``make signoff
SIGNOFF_ARGS=--record``) judged from a clean checkout. The release commit
follows with that run's record and the release notes, and the release run
(``SIGNOFF_ARGS=--release``) rebuilt it from a clean checkout and judged it
under the release bars. Both runs of each release built the same final DEF.

.. list-table::
   :header-rows: 1

   * - Release
     - Design commit
     - Release commit
     - Sign-off runs
   * - 7.1
     - ``peq_eco``: aa8eaf7, on ``peq`` 7.0 (295c163); ``peq14``: 3460de3,
       unchanged
     - 77bfc5a
     - ``peq`` and ``peq_eco``: run 36 (``--record``) of aa8eaf7, SIGNOFF
       PASS for both levels with every project check passing, and run 37
       (``--release``) of the release commit 77bfc5a, SIGNOFF PASS for both
       (32 and 33 checks passed) with every recorded figure matched and
       every project check passing; ``peq14``: run 38 (``--release``) of
       77bfc5a, the same verdict, on release 6.0's final DEF and GDS
   * - 7.0
     - ``peq``: 295c163; ``peq14``: 3460de3, unchanged
     - 07e001f
     - ``peq``: run 32 (``--record``), SIGNOFF PASS with 31 checks passed
       and every project check passing, and run 34 (``--release``) of the
       release commit 07e001f, SIGNOFF PASS with 32 checks passed, every
       recorded figure matched and every project check passing;
       ``peq14``: run 33 (``--release``) of 07e001f, the same verdict, on
       release 6.0's final DEF and GDS
   * - 6.0
     - ``peq14``: 3460de3; ``peq``: e479c8c, unchanged
     - cc8ab20
     - ``peq14``: run 28 (``--record``), SIGNOFF PASS with 31 checks passed
       and every project check passing, and run 29 (``--release``), SIGNOFF
       PASS with 32 checks passed, every recorded figure matched and every
       project check passing; ``peq``: run 30 (``--release``), the same
       verdict, on release 5.0's final DEF and GDS
   * - 5.0
     - e479c8c
     - c250a04
     - run 22 (``--record``), SIGNOFF PASS with 31 checks passed and every
       project check passing, and run 23 (``--release``), SIGNOFF PASS with
       32 checks passed, every recorded figure matched and every project
       check passing
   * - 4.0
     - 9baa3e6
     - 23c82ee
     - run 20 (``--record``), SIGNOFF PASS with 31 checks passed and every
       project check passing, and run 21 (``--release``), SIGNOFF PASS with
       32 checks passed, every recorded figure matched and every project
       check passing
   * - 3.0
     - a5e0b95
     - f72b55e
     - run 18 (``--record``), SIGNOFF PASS with 31 checks passed and every
       project check passing, and run 19 (``--release``), SIGNOFF PASS with
       32 checks passed, every recorded figure matched and every project
       check passing
   * - 2.2
     - 2b44e81
     - d5a1a94
     - run 16 (``--record``), SIGNOFF PASS with 32 checks passed and every
       project check passing, and run 17 (``--release``), SIGNOFF PASS with
       33 checks passed, every recorded figure matched and every project
       check passing
   * - 2.1
     - 3aefab8
     - 8fef920
     - run 14 (``--record``), SIGNOFF PASS with 30 checks passed (the
       project's check-constraints and scan-shift then failed on the spare
       flops, fixed in the release commit), and run 15 (``--release``),
       SIGNOFF PASS with 31 checks passed, every recorded figure matched
       and every project check passing
   * - 2.0
     - 82cc6c5
     - d85e08e
     - run 11 (``--record``), SIGNOFF PASS with 30 checks passed, and
       run 12 (``--release``), SIGNOFF PASS with 31 checks passed and every
       recorded figure matched
   * - 1.1
     - 66ceaab
     - 5a6b8cd
     - run 8 (``--record``), SIGNOFF PASS with 30 checks passed, and
       run 9 (``--release``), SIGNOFF PASS with 31 checks passed and every
       recorded figure matched
   * - 1.0
     - bcffded
     - 9b574a4
     - run 5 (``--record``), SIGNOFF PASS with 30 checks passed, and
       run 6 (``--release``), SIGNOFF PASS with 31 checks passed and every
       recorded figure matched

Release 7.1
-----------

Release 7.1 adds ``STATUS.FB_HIGH`` (bit 12, W1C) and ``ID`` version 3 to
``peq`` 7.0 as a metal-only change, and holds ``peq14`` of release 6.0
unchanged. FB_HIGH tells software that a capture wrote a feedback sample
within 6 dB of the ADC's full scale, so that it can skip the block LMS
update on that capture and step the feedback attenuator
(Hanoi-PEQ interface, Registers). A chip that carries 7.0 takes 7.1 by new
masks Metal1 to Metal4 and Via1 to Via3 of ``peq_top``, new Liberty models,
SDC and test patterns, and nothing else (Hanoi-PEQ integration, Release 7.1
in metal).

Tell the layouts apart by their views and database:

- The final DEF of release 7.1 has the MD5 0f71ce4b358b58f38a83d64b9dcca180
  and its merged GDS 0f4127d7dc77c8f6ee8401d159dec769. ``make DESIGN=peq_eco eco`` makes it
  on the base that ``make base`` rebuilds, 7.0's DEF
  0fe38aa929fe67ca698dca3cc6658bdb, and ``make DESIGN=peq_eco
  check-eco-def`` holds it to its MD5.
- Its views are in ``views/peq_eco/``; 7.0's stay in ``views/``.
- Its list of used spares, ``views/peq_eco/peq_top_eco.tsv``, names 15
  spares; ``views/peq_eco/peq_top_spares.txt`` lists the 654 left.
- ``ID`` reads 0x5045_0308.

What changed:

- ``rtl/``, ``model/``, ``tb/`` and the benches are unchanged, and the lock
  holds ``rtl/``. The RTL change is ``eco/rtl.patch``; the model and bench
  change, written apart from it from the interface, is ``eco/bench.patch``
  with the run ``+test=fbhigh``. ``make DESIGN=peq_eco eco-source`` applies
  both to a copy in ``build/eco_src``.
- ``flow/peq/metal_eco.tcl`` and ``metal_eco_final.tcl`` make the change on
  the rebuilt 7.0 layout and write ``reports/metal_eco.txt``, which lists
  each used spare with its group, role and wire, the moved pins and the
  layers that differ. ``make DESIGN=peq_eco report-eco-paths`` times every
  path through the used spares in each mode at both corners.
- ``peq_eco`` is a sign-off level of its own (``signoff/peq_eco.toml``), with
  ``peq``'s limits, a ``[frozen]`` table on the rebuilt 7.0 DEF, goals of no
  cell added, removed, resized or moved, and 13 planted faults of the new
  logic. ``make signoff`` signs off ``peq`` and then ``peq_eco``, each with
  every project check. CI applies the patches and runs ``peq_eco``'s lock,
  design, bench, mutants and coverage and its early run.
- ``check-views`` compares an abstract's PIN statements in the order of
  their names, since a layout read back from DEF lists the supply pins first.

Release 7.1 against 7.0 (record "Release 7.1"):

.. list-table::
   :header-rows: 1

   * - Figure
     - 7.1 (run 36)
     - 7.0 (run 32)
   * - Setup at slow, ``func`` and ``shift``
     - +0.384, +0.447 ns
     - +0.384, +0.746 ns
   * - Hold at fast
     - +0.056 ns
     - +0.056 ns
   * - Power on the workload
     - 46.08 mW
     - 46.07 mW
   * - Cell area, placed cells
     - 502,612 um2, 32,548
     - 502,612 um2, 32,548
   * - Spares left, and the farthest register from a spare flop and a gate
       group
     - 654; 88.6 and 88.8 um
     - 669; 88.6 and 89.2 um
   * - ``clk`` chains
     - 8 of 413 flops
     - 7 of 413 and one of 412
   * - Masks changed
     - Metal1 to Metal4, Via1 to Via3
     - all

Release 7.0
-----------

Release 7.0 lays ``peq`` out again under the specification's port loading
rule, as a drop-in replacement for release 5.0, and holds ``peq14`` of release
6.0 unchanged. The RTL and the benches are unchanged, and the 12-bit netlist
is 5.0's byte for byte. Every signal input of ``peq_top`` now drives one cell
at its pin and every output is driven by one, chosen by port group:
``sg13g2_buf_4`` on the transmit, feedback and scan inputs, which drive wires
of up to about 1,000 um into the engines, ``sg13g2_buf_1`` on the return
path, ``sg13g2_buf_2`` on the rest, and each clock's tree root at its pin.
Every signal pin loads at most 0.0082 pF in both Liberty models (5.0: up to
0.385 pF on ``fb_in_data``) and ``clk`` and ``pclk`` 0.0205 pF (0.139 and
0.036 pF). The abstract equals 5.0's line for line but for the antenna
figures, so a chip changes nothing in its floorplan: it takes the new Liberty
models, SDC and GDS, sizes its input drivers for the new loads and rebalances
``clk`` (Hanoi-PEQ integration, Port loading of peq).

Tell the layouts apart by their views and database:

- The final DEF of ``peq`` release 7.0 has the MD5
  0fe38aa929fe67ca698dca3cc6658bdb and its merged GDS 3203f72e0afbc2b6e8014d6a2f69bdeb. ``make base``
  lays the DEF out again for the next metal-only change.
- A metal-only change of a chip that carries ``peq`` 5.0 starts from a clean
  checkout of 5.0's commit c250a04, whose ``make base`` rebuilds 5.0's final
  DEF 8669934d3d16e489df7ca9de6a1a64cf.
- ``peq14``'s final DEF is still 6.0's, 26148d4ab36f9f563356c1e63784f00f, and
  its views in ``views/peq14_top*`` are 6.0's.
- The spare list of ``peq`` names 669 spares in 47 groups, none used.

What changed:

- ``peq``'s design description sets the port loading and four new flow
  settings, each of which leaves the flow as in 6.0 when unset, so ``peq14``
  rebuilds its DEF: the cell at the pin by port group, a column 12 um wide
  opened along the core's west edge in the passage beside each memory row for
  the pin cells and the ``clk`` root, a spare aim of 87 um instead of 90, and
  a memory advance that the clock stage trims up as well as down. A fifth, a
  wider ``clk`` trunk, was tried (flow run 69) and left unset.
- The specification's section "Port loading" covers both designs, with a
  table of cells for each. ``check-pin-loads``, ``report-port-cells`` and
  their fault targets run in the ``make signoff`` of both designs, and the
  pin-load fault reads 5.0's models from commit c250a04 in CI for both.
- ``check-views`` holds ``peq``'s abstract to 5.0's, line for line but for
  the antenna figures, lists 5.0's antenna figures by group beside the new
  ones, and judges every input's setup and hold against flat timing within
  0.030 ns; ``check-views-fault`` sees it fail on a pin moved by one track.
  ``check-pins`` compares with 5.0's abstract (c250a04).
- ``report-power-timer`` gives the workload's power at any period in
  OpenROAD's timer, the tool of sign-off's power check, from the final
  layout; ``report-port-timing`` takes an earlier stage.

Release 7.0 of ``peq`` against 5.0 (records "Release 7.0" and "Port loading
of peq"):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``peq`` 7.0 (run 32)
     - ``peq`` 5.0 (run 22)
   * - Die, utilization
     - 1,527,939 um2, 53.3%
     - 1,527,939 um2, 53.2%
   * - Placed cells, cell area
     - 32,548, 502,612 um2
     - 32,204, 499,987 um2
   * - Spare cells used and left
     - 0 and 669
     - 0 and 618
   * - Power, workload at typical, 6.51 ns
     - 46.07 mW
     - 45.79 mW
   * - Setup slack, func and shift at slow
     - +0.384 and +0.746 ns
     - +0.403 and +0.596 ns
   * - Hold slack, fast, both modes
     - +0.056 ns
     - +0.061 ns
   * - Largest signal pin load, ``clk`` pin load
     - 0.0082 pF, 0.0204 pF
     - 0.385 pF, 0.139 pF
   * - Largest pin-to-cell distance
     - 26.9 um
     - 1,515.5 um
   * - ``clk`` mean insertion, skew, SRAM advance at slow
     - 1.271, 0.159, 0.570 to 0.577 ns
     - 1.319, 0.149, 0.556 to 0.564 ns
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.090% and 0.031%
     - 0.077% and 0.054%
   * - DRC, LVS, antennas
     - 0 markers, 10 of 10, 0
     - 0 markers, 10 of 10, 0

Release 6.0
-----------

Release 6.0 adds ``peq14``, the block for a chip whose feedback ADC has 14
bits, and holds ``peq`` of release 5.0 unchanged. ``peq14_top`` runs at
614.4 MS/s with ``clk`` at 6.51 ns and keeps every function, target and
register-visible time of 5.0 (Hanoi-PEQ specification, Derivative peq14).
Its feedback port and feedback memories are 56 and 64 bits wide, and its
arithmetic is widened from the sample ranges. One RTL serves both, with the
feedback width as a parameter, and the 12-bit configuration still synthesizes
to 5.0's netlist byte for byte.

For software ``peq14_top`` differs from ``peq_top`` in four places: ``GAIN``
decodes bits 6:4 with values 0 to 4, ``MEM_HIGH`` holds bits 55:32 of a
feedback word, ``ID`` reads 0x5045_14TT, and the same loop gain needs
``STEP`` two larger (Hanoi-PEQ interface, Derivative peq14).

For the chip, ``peq14_top`` is a new block: its outline is 1,576.32 x
1,050.84 um, its memories stand in two rows on the north and south edges,
and its 437 pins keep 5.0's edges, layers and order with 56 feedback pins.
Every signal pin drives or is driven by one ``sg13g2_buf_4`` at the pin and
loads at most 0.0097 pF, and each clock pin drives its tree's root at the pin
(0.021 pF). Take its own views in ``views/peq14_top*`` (Hanoi-PEQ
integration, Derivative peq14). Tell the layouts apart by their views and
database:

- The final DEF of ``peq14`` release 6.0 has the MD5
  26148d4ab36f9f563356c1e63784f00f and its merged GDS
  d783188a5216cdab9db590d9ec8f1e7e. ``make DESIGN=peq14 base`` lays the DEF
  out again for the next metal-only change.
- ``peq``'s final DEF is still 5.0's, 8669934d3d16e489df7ca9de6a1a64cf, and
  its views in ``views/peq_top*`` and ``views/pin_order.cfg`` are 5.0's.
- The spare list of ``peq14`` names 728 spares in 51 groups, none used.

What changed, for both designs unless named:

- The build takes ``DESIGN=peq`` or ``DESIGN=peq14``, each with its own
  design description, settings, floorplan, pin order, limits and sign-off
  configuration, and shares the constraints and every other stage script.
- The flow setting ``port_loading``, read from the design description,
  places the port cells at the pins for ``peq14``. ``peq`` leaves it unset.
- New checks: ``check-pin-loads`` (the Liberty pin loads against the
  specification's table, failing on 5.0's models) and ``report-port-cells``
  (each port's cell on the final layout) run in ``make signoff`` of
  ``peq14``. ``check-views`` compares every input's setup and hold through
  the Liberty models with flat timing, the netlist with the final layout,
  and prints the antenna figures by port group and each abstract beside
  5.0's. ``check-pins`` holds ``peq14``'s pins to its specification's pin
  table. ``check-clocks`` judges every memory row for leaves that cross it.
  ``make base`` lays out the design's own released DEF.
- The release 5.0 testbench, model and benches stay as committed in
  ``tests/release50`` and run on the 12-bit configuration in CI, and ``make
  equivalence-release50`` proves ``peq``'s placed netlist equal to 5.0's RTL.
- ``report-power-flow`` runs the workload on the final netlist and gives
  every net its own activity. ``report-port-timing`` gives the worst setup
  and hold of each port group.

Release 6.0 of ``peq14`` against its first pass and against ``peq`` 5.0
(records "Release 6.0" and "Port loading of peq14"):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``peq14`` first pass (run 26)
     - ``peq14`` 6.0 (run 28)
     - ``peq`` 5.0 (run 22)
   * - Die, utilization
     - 1,656,460 um2, 52.8%
     - 1,656,460 um2, 53.1%
     - 1,527,939 um2, 53.2%
   * - Placed cells, cell area
     - 33,362, 516,142 um2
     - 33,671, 521,467 um2
     - 32,204, 499,987 um2
   * - Spare cells used and left
     - 0 and 674
     - 0 and 728
     - 0 and 618
   * - Power, workload at typical, 6.51 ns
     - 46.72 mW
     - 47.39 mW
     - 45.79 mW
   * - Setup slack, func and shift at slow
     - +0.433 and +0.758 ns
     - +0.383 and +0.383 ns
     - +0.403 and +0.596 ns
   * - Hold slack, fast, both modes
     - +0.067 ns
     - +0.055 ns
     - +0.061 ns
   * - Clock insertion delay at slow, skew
     - 1.25 ns, 0.146 ns
     - 1.30 ns, 0.121 ns
     - 1.32 ns, 0.149 ns
   * - Largest signal pin load at slow
     - 0.291 pF
     - 0.0097 pF
     - 0.385 pF
   * - Static IR drop, VDD and VSS
     - 0.054% and 0.078%
     - 0.048% and 0.082%
     - 0.077% and 0.054%
   * - DRC, LVS, antennas
     - 0 markers (862 rules), 11 of 11, 0
     - 0 markers (862 rules), 11 of 11, 0
     - 0 markers (862 rules), 10 of 10, 0

What is open for release 6.0:

- The SRAMs are black boxes to DRC and LVS, density rules and metal fill
  were not run, and the IR figure holds every TopMetal1 strap at an ideal
  supply, as for 5.0.
- The power of ``peq14`` at 6.94 ns (44.47 mW) comes from one session of
  sign-off's timer, not from a make target.
- 18 clock leaves of ``peq14`` span more than 130 um (widest 292 um), with
  their registers' arrivals within 0.008 ns; none was split.
- The netlist and GDS of both designs are built by ``make views`` and
  ``make final`` and not committed, as the specification's deliverables say.

Release 5.0
-----------

Release 5.0 is the 614.4 MS/s grade of the block: ``clk`` runs at 153.6 MHz
and is signed off at 6.51 ns, against 6.94 ns for 576 MS/s. The RTL is that
of 4.0, synthesized for the new period and laid out again on the 4.0
floorplan. Every other target is unchanged, and the goals that follow the
clock are restated for it: power at most 46.9 mW and cell area at most
505,000 um2 (Hanoi-PEQ specification, Speed grade).

For software nothing changes but the times. ``ID`` still reads 0x5045_0208,
the register map and every cycle count at the ports are those of 4.0, and
every bench passes unchanged. A search, an update and a capture take the same
number of cycles, 6.25% less time (Hanoi-PEQ interface, Times at each clock).

For the chip, 5.0 is a drop-in replacement for 4.0: the outline, every signal
and supply pin shape and the obstructions of the abstract are those of 4.0
(``make check-pins`` against 9baa3e6). Take the new Liberty models and SDC,
rebalance the ``clk`` pin (the insertion at slow is 0.63 to 1.26 ns against
0.65 to 1.32 ns), and run the antenna check again with the new antenna
figures on the pins. The block also serves at 144 MHz (Hanoi-PEQ
integration, Clocks and resets). Tell the layouts apart by their views and
database:

- The final DEF of 5.0 has the MD5 8669934d3d16e489df7ca9de6a1a64cf, and that
  of 4.0 777453f8bc70278e4f668c10af468067. The merged GDS that ``make final``
  writes has the MD5 e67843a46338d96b0dd18c25dadabb42 for 5.0, rebuilt byte
  for byte by the clean checkouts of sign-off runs 22 and 23.
- The 5.0 LEF, Liberty models and SDC are those of design commit e479c8c in
  ``views/``.
- The spare list names 618 spares in 43 groups, none used.

What changed:

- The constraints read the core period from one file, and every bound
  derived from it follows: the crossing bounds of both modes and the scan
  port bounds. The shift constraints say what that mode times.
- The floorplan holds the 4.0 channel, sized from the 4.0 engines' area, so
  that the netlist cannot move the lower memory row and its pins.
- The clock tree is built over all sinks at once with leaves of at most
  130 um, shorter than the lower memory row is high with its halos, in place
  of the side buffers of 3.0 and 4.0, which the tree builder copied at
  6.51 ns until three leaf buffers drove 35 to 38 loads. The skew fell from
  0.195 to 0.149 ns.
- ``make check-pins`` compares every pin rectangle and the obstructions with
  the 4.0 abstract, and runs on the floorplan in CI. New reports give the
  worst path of each class at placement, global route and the routed layout
  (``make report-classes``), the routed wire by class and unit (``make
  report-wire``) and the global-route overflow by layer.

The next metal-only change starts from the 5.0 final DEF, which ``make
base`` lays out again and checks by its MD5.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0 (run 20)
     - 5.0 (run 22)
   * - ``clk`` period
     - 6.94 ns
     - 6.51 ns
   * - Die, utilization
     - 1,527,939 um2, 52.9%
     - 1,527,939 um2, 53.2%
   * - Placed cells, cell area
     - 31,960, 496,567 um2
     - 32,204, 499,987 um2
   * - Spare cells used and left
     - 0 and 616
     - 0 and 618
   * - Power, workload at typical
     - 43.22 mW
     - 45.79 mW
   * - Setup slack, func and shift at slow
     - +0.443 and +0.564 ns
     - +0.403 and +0.596 ns
   * - Hold slack, fast, both modes
     - +0.068 ns
     - +0.061 ns
   * - Clock insertion delay at slow, skew
     - 1.35 ns, 0.195 ns
     - 1.32 ns, 0.149 ns
   * - Static IR drop, VDD and VSS
     - 0.056% and 0.046%
     - 0.077% and 0.054%
   * - DRC, LVS, antennas
     - 0 markers (862 rules), 10 of 10, 0
     - 0 markers (862 rules), 10 of 10, 0

Release 4.0
-----------

Release 4.0 lays the 3.0 function out again on an outline sized to the
specification's 53% utilization, 3.6% smaller than that of releases 1.0 to
3.0. The outline of 1.0 was sized for seven taps and a growth of 24%, and the
eight-tap layout filled it to 51.0%. The new one is sized from what the 3.0
layout measured (Hanoi-PEQ specification, Outline), and the final layout
fills it to 52.9%.

For software nothing changes. ``ID`` still reads 0x5045_0208, the register
map and the timing at the ports are those of 3.0, and every bench passes
unchanged. Software cannot tell 4.0 from 3.0.

For the chip, 4.0 is not a drop-in replacement. The die is 1,513.92 x
1,009.26 um against 1,542.24 x 1,028.16 um, and every pin has moved, though
each keeps its name, edge, layer, width and place in the order along its edge
(``make check-pins`` against 3.0). Place it from the new LEF, rebalance the
``clk`` and ``pclk`` pins on the new Liberty models, and route the return
path straight through at its new x positions (Hanoi-PEQ integration, Pins).
The four copies give up 0.231 mm2. Tell the layouts apart by their views and
database:

- The final DEF of 4.0 has the MD5 777453f8bc70278e4f668c10af468067, and that
  of 3.0 1e838eb6602d5a73bde1897a8078660f. The merged GDS that ``make final``
  writes has the MD5 6edeb878e73472bb5d83f231f47c59b0 for 4.0, rebuilt byte
  for byte by the clean checkouts of sign-off runs 20 and 21.
- The 4.0 LEF and Liberty models are those of design commit 9baa3e6 in
  ``views/``. The Liberty models give a ``clk`` insertion of 0.65 to 1.32 ns
  at slow, against 0.58 to 1.22 ns for 3.0.
- The spare list names 616 spares in 43 groups, none used, as in 3.0 but at
  new places.

What changed in the layout:

- The outline, the channel between the memory rows, the regions, the power
  straps and every pin are placed by the floorplan script from the new
  outline and the memories. The channel is 350.4 um high (3.0: 349.8 um),
  sized from the engines' measured growth at a density at which its
  global-route overflow stays below 3.0's.
- The routed ECO repairs every path under 0.3 ns of setup slack, which mended
  two enables behind weak drivers on long nets.
- The clock tree is built as in 3.0, from each side of the lower SRAM row.

The next metal-only change starts from the 4.0 final DEF, which ``make
base`` lays out again and checks by its MD5.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (run 18)
     - 4.0 (run 20)
   * - Die, utilization
     - 1,585,669 um2, 51.0%
     - 1,527,939 um2, 52.9%
   * - Placed cells, cell area
     - 31,797, 496,560 um2
     - 31,960, 496,567 um2
   * - Spare cells used and left
     - 0 and 616
     - 0 and 616
   * - Power, workload at typical
     - 42.73 mW
     - 43.22 mW
   * - Setup slack, func and shift at slow
     - +0.384 and +0.899 ns
     - +0.443 and +0.564 ns
   * - Hold slack, fast, both modes
     - +0.066 ns
     - +0.068 ns
   * - Clock insertion delay at slow, skew
     - 1.30 ns, 0.172 ns
     - 1.35 ns, 0.195 ns
   * - Static IR drop, VDD and VSS
     - 0.046% and 0.083%
     - 0.056% and 0.046%
   * - DRC, LVS, antennas
     - 0 markers (main and extra rules), 10 of 10, 0
     - 0 markers (862 rules), 10 of 10, 0

Release 3.0
-----------

Release 3.0 is a new layout of the 2.2 function, the block's next full mask
set. The RTL of 2.2 is laid out anew by the block's own flow, so the clip
flag and ``ID`` version 2 are synthesized rather than wired in spare cells.
It closes the ``clk`` skew that 2.2 left over the specification's budget,
restores the spares' reach, and gates the clock of the SRAM read registers.

For software nothing changes. ``ID`` still reads 0x5045_0208, the register
map and the timing at the ports are those of 2.2, and every bench of 2.2
passes unchanged. Software cannot tell 3.0 from 2.2.

For the chip, 3.0 is a drop-in replacement for 2.2 at the same outline, pins
and pin order (``make check-pins`` finds every pin equal to 1.0's), with
every mask new. Tell the layouts apart by their views and database:

- The final DEF of 3.0 has the MD5 1e838eb6602d5a73bde1897a8078660f, and that
  of 2.2 b185f22fa89e1d705d5cd8fc1200ab1b. The merged GDS that ``make final``
  writes has the MD5 be1cb7cae341a62c3b3ee9702d5e4809 for 3.0 and
  a19a6a622db97c47c33ffde0c4a6a307 for 2.2, each rebuilt byte for byte by
  the clean checkouts of its sign-off runs.
- The 3.0 LEF and Liberty models are those of design commit a5e0b95 in
  ``views/``. The Liberty models give a ``clk`` insertion of 0.58 to 1.22 ns
  at slow, against 0.54 to 1.30 ns for 2.2, so rebalance the ``clk`` and
  ``pclk`` pins (Hanoi-PEQ integration, Clocks and resets).
- The spare list names 616 spares in 43 groups, none used, against 553 left
  in 2.2.

What changed in the layout:

- The clock stage builds each side of the lower SRAM row from its own sinks,
  so no leaf reaches round the row. The ``clk`` skew is 0.17 ns at slow,
  against 0.265 ns in 2.2, and ``make check-clocks`` now fails above the
  specification's budgets.
- The cells that synthesis leaves outside every unit, among them the read
  select of the memory pairs, now stand with the unit that they serve, and
  the filter stays in its band during global placement. The window read
  paths, the worst of 2.2 at +0.170 ns, keep more than 1.1 ns.
- Each SRAM's 48 read registers load only in the cycle after a read, through
  a clock gate of their own. The workload power falls to 42.73 mW.
- The spares are placed afresh, and every register lies within 95 um of a
  spare flop and of a gate group.

The next metal-only change starts from the 3.0 final DEF, which ``make
base`` lays out again and checks by its MD5. The specification's section
Metal-only changes gives the method.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2 (run 16)
     - 3.0 (run 18)
   * - Placed cells, cell area
     - 31,837, 496,516 um2
     - 31,797, 496,560 um2
   * - Spare cells used and left
     - 24 and 553
     - 0 and 616
   * - Power, workload at typical
     - 43.68 mW
     - 42.73 mW
   * - Setup slack, func and shift at slow
     - +0.172 and +0.779 ns
     - +0.384 and +0.899 ns
   * - Hold slack, fast, both modes
     - +0.072 ns
     - +0.066 ns
   * - Clock insertion delay at slow, skew
     - 1.22 ns, 0.265 ns
     - 1.30 ns, 0.172 ns
   * - Static IR drop, VDD and VSS
     - 0.041% and 0.101%
     - 0.046% and 0.083%
   * - DRC, LVS, antennas
     - 0 markers (main and extra rules), 10 of 10, 0
     - 0 markers (main and extra rules), 10 of 10, 0

Release 2.2
-----------

Release 2.2 lets software see that the filter clipped. The filter saturates
each output sample to 10 bits, and an LMS update can take the coefficients
above unity gain, so the DAC input can clip without any sign in the
registers. The change is made in metal alone on the layout of release 2.1,
with 24 of its spare cells, so the base layers of the four instances on the
chip stay as they are.

For software, ``STATUS`` bit 11 is CLIPPED, a W1C flag that a valid output
word with a saturated sample sets. A sample that rounds to exactly 511 or
-512 does not set it, a core reset clears it, and a set wins over a clear in
the same cycle. ``ID`` reads 0x5045_0208, version 2, so software tells a
block with the flag from releases 1.0 to 2.1, which read version 1 and bit 11
as 0. The Hanoi-PEQ interface, section Registers, gives when a ``STATUS``
read sees the flag after the clipped word leaves ``tx_out_data``. Nothing
else changes.

For the chip, 2.2 is a drop-in replacement for 2.1 with the same outline,
pins (``make check-pins`` finds every pin equal to 1.0's), cells and
supply straps. The masks that differ are Metal1, Via1, Metal2, Via2, Metal3,
Via3 and Metal4, and Via4 and every layer above are those of 2.1. Scan chain
0 passes through the flag and grows from 412 to 413 flops. The LEF, the
Liberty models and the GDS are rebuilt, and the clock and port figures lie
within a few picoseconds of 2.1's.

The start of the change is the 2.1 final DEF, laid out again by ``make
base`` from the committed 2.1 netlist and checked by its MD5. The final DEF
of 2.2 has the MD5 b185f22fa89e1d705d5cd8fc1200ab1b, and it is the start of
the next metal-only change. The Hanoi-PEQ integration, section Spare cells
and metal-only changes, gives the spares left.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (run 14)
     - 2.2 (run 16)
   * - Placed cells, cell area
     - 31,837, 496,516 um2
     - 31,837, 496,516 um2
   * - Spare cells used and left
     - 0 and 577
     - 24 and 553
   * - Power, workload at typical
     - 43.66 mW
     - 43.68 mW
   * - Setup slack, func and shift at slow
     - +0.172 and +0.782 ns
     - +0.172 and +0.779 ns
   * - Hold slack, fast, both modes
     - +0.072 ns
     - +0.072 ns
   * - Clock insertion delay at slow, skew
     - 1.22 ns, 0.27 ns
     - 1.22 ns, 0.27 ns (0.265 against 0.269)
   * - Static IR drop, VDD and VSS
     - 0.041% and 0.101%
     - 0.041% and 0.101%
   * - DRC, LVS, antennas
     - 0 markers (main and extra rules), 10 of 10, 0
     - 0 markers (main and extra rules), 10 of 10, 0

Release 2.1
-----------

Release 2.1 adds spare cells to the layout of release 2.0, so that a late
fix can be made in metal alone, without new base layers for the four
instances on the chip. The RTL, the function, the outline, the pins, the
clocks, the modes and the port budgets are those of 2.0. The layout holds 40
spare groups among the registers, with 57 spare scan flops and 360 logic
gates, 577 cells in all and 1.7% of the cell area, and every register lies
within 97.5 um of a spare flop. Every spare input is tied, the flops' clocks
included, so the spares draw no clock power. The list of spare cells is
``views/peq_top_spares.txt``, and the Hanoi-PEQ integration, section Spare
cells and metal-only changes, gives how to use them and what a metal-only
change may touch.

For software nothing changes. ``ID`` reads 0x5045_0108 as in 2.0, and the
register map, the latencies and the update cadence are those of 2.0.

For the chip, 2.1 is a drop-in replacement for 2.0 with the same pins
(``make check-pins`` finds every pin equal to 1.0's) and the same scan
chains. The LEF, the Liberty models and the GDS are rebuilt. The clock
insertion delay and the power differ slightly, so rerun your timing and
power on the new views.

Power recovery after global route stops at 0.5 ns of slack, since it had
taken a fanout buffer on the delay estimator's feedback bus down to the
smallest size on a long net, and the clock stage keeps each first branch of
the ``clk`` tree on its own side of the lower memory row (runs record
"Release 2.1"). The ``clk`` skew is 0.27 ns at slow, 0.02 ns over the
specification's budget, because seven read-strip registers that a leaf
reaches across the memory row sit one buffer stage later.

The final DEF of the design commit, 3aefab8, is the start of any later
metal-only change. A clean checkout of that commit rebuilds it byte for
byte, and its MD5 is d039937d754565f3314a2774fa02b8ab.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (run 11)
     - 2.1 (run 14)
   * - Placed cells, of which spare
     - 31,061, none
     - 31,837, 577
   * - Cell area, of which spare
     - 485,615 um2
     - 496,516 um2, 8,628 um2
   * - Utilization at the fixed outline
     - 50.2%
     - 51.0%
   * - Power, workload at typical
     - 43.3 mW
     - 43.7 mW
   * - Setup slack, func and shift at slow
     - +0.211 and +0.922 ns
     - +0.172 and +0.782 ns
   * - Hold slack, fast, both modes
     - +0.067 ns
     - +0.072 ns
   * - Clock insertion delay at slow, skew
     - 1.25 ns, 0.20 ns
     - 1.22 ns, 0.27 ns
   * - SRAM clock advance at slow
     - 0.55 to 0.56 ns
     - 0.56 to 0.57 ns
   * - Static IR drop, VDD and VSS
     - 0.042% and 0.098%
     - 0.041% and 0.101%
   * - DRC, LVS, antennas
     - 0 markers, 10 of 10, 0
     - 0 markers (main and extra rules), 10 of 10, 0

Release 2.0
-----------

Release 2.0 builds the filter with eight taps, the value that the
specification planned, where releases 1.0 and 1.1 had seven. Release 1.1 no
longer adds the repair buffers that the first trial counted, so at seven
taps its layout lay 8.3% below the planned 32,000 placed cells. Eight taps
bring it to 31,061 cells, 2.9% below the plan, and nine could not lie nearer
(runs record "Trial size").

For software, ``ID`` reads 0x5045_0108 and its version field stays 1, since
the register map is unchanged. ``COEF[7]`` and ``ACTIVE[7]`` at 0x05C and
0x09C now read and write, where 1.1 refused them. An update reads 256
cycles a tap, so in continuous mode the active bank loads every 2,048 cycles
instead of every 1,792, and the largest settling time that keeps that
cadence rises to 1,761 cycles, beyond every value of the 8-bit field. The
filter latency stays 5 cycles on every phase, and a search still takes
2,063 cycles. The Hanoi-PEQ interface, section Tap count, lists the values.

For the chip, 2.0 is a drop-in replacement for 1.1. The outline, the pins,
the clocks, the modes, the port budgets and the supply straps are those of
1.0, and ``make check-pins`` finds every pin of the abstract equal to 1.0's.
The Liberty arcs, the clock insertion delay and the power differ, so rerun
your timing and power on the new views and rebalance the ``clk`` pins to the
new insertion delay (Hanoi-PEQ integration, Clocks and resets).

Its design files are those of commit 82cc6c5, whose clean-checkout ``make
signoff SIGNOFF_ARGS=--record`` (sign-off run 11) gave SIGNOFF PASS, with
every project check passing, and wrote ``runs/signoff.csv``. The release
commit is d85e08e. Its clean-checkout ``make signoff
SIGNOFF_ARGS=--release`` (sign-off run 12) gave SIGNOFF PASS under the
release bars, every project check in the same command passed, and the
layout was that of run 11 (record "Sign-off runs").

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 8)
     - 2.0 (run 11)
   * - Taps
     - 7
     - 8
   * - Placed cells and cell area
     - 29,330 and 459,446 um2
     - 31,061 and 485,615 um2
   * - Utilization at the fixed outline
     - 48.5%
     - 50.2%
   * - Power, workload at typical
     - 41.7 mW
     - 43.3 mW
   * - Setup slack, func and shift at slow
     - +0.272 and +0.920 ns
     - +0.211 and +0.922 ns
   * - Hold slack, fast, both modes
     - +0.048 ns
     - +0.067 ns
   * - Clock insertion delay at slow, skew
     - 1.35 ns, 0.134 ns
     - 1.24 ns, 0.200 ns
   * - SRAM clock advance at slow
     - 0.65 to 0.66 ns
     - 0.55 to 0.56 ns
   * - Routed wire length
     - 2.23 m
     - 2.45 m
   * - Static IR drop, VDD and VSS
     - 0.060% and 0.101%
     - 0.042% and 0.098%
   * - DRC, LVS, antennas
     - 0 markers, 10 of 10, 0
     - 0 markers, 10 of 10, 0

What changed besides TAPS, each with its record in ``runs/``:

- The channel between the memory rows is held at release 1.0's width, so
  the larger LMS does not move the west-edge pins.
- The clock stage trims the memory clock advance by the drive of the branch
  buffers, which brings it onto the 0.55 ns aim.
- The clock stage roots the ``clk`` tree between the lower memories, so the
  branches to the filter no longer run round a memory row.
- A settling-time testbench runs in CI, and the reports give the filter's
  stage slacks at placement, the memory paths and the filter's position.

The worst filter flop still drives 19 loads, and the eighth tap costs 1.6 mW
of the workload's power (record "Release 2.0 at eight taps"). Sign-off's ``rtl`` check
rests 270 of 11,172 compare points on random cycles, all in the delay
estimator's accumulators, and ``make equivalence`` proves the final netlist
equal to the RTL in full, as for 1.1.

What stays open: the density rules were not run and the block has no metal
fill, the SRAMs are black boxes in DRC and LVS, the SRAMs' fast model is at
-55 C, the Liberty models hold no derate, and three mutant survivors cannot
be reached. Setup in ``func`` is 61 ps lower than 1.1's, and the clock skew,
within its budget, is 66 ps higher. A clock gate on the 192 SRAM read
registers would save at most about 0.6 mW but needs an RTL change.

Release 1.1
-----------

Release 1.1 is a drop-in replacement for release 1.0. The RTL, the outline,
the pins and the constraints are those of 1.0, and ``make check-pins`` finds
every pin's name, direction, layer and shape in the abstract equal to 1.0's.
The implementation takes out the cells that sign-off does not need: the
cell area falls by 10% and the workload's power by 5.4%.

Its design files are those of commit 66ceaab, whose clean-checkout ``make
signoff SIGNOFF_ARGS=--record`` (sign-off run 8) gave SIGNOFF PASS, with
every project check passing, and wrote ``runs/signoff.csv``. The release
commit is 5a6b8cd. Its clean-checkout ``make signoff
SIGNOFF_ARGS=--release`` (sign-off run 9) gave SIGNOFF PASS under the
release bars, every project check in the same command passed, and the
layout was that of run 8 (record "Sign-off runs").

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 5)
     - 1.1 (run 8)
   * - Placed cells and cell area
     - 34,209 and 510,073 um2
     - 29,330 and 459,446 um2
   * - Utilization at the fixed outline
     - 51.8%
     - 48.5%
   * - Power, workload at typical
     - 44.1 mW
     - 41.7 mW
   * - Setup slack, func and shift at slow
     - +0.863 and +2.260 ns
     - +0.272 and +0.920 ns
   * - Hold slack, fast, both modes
     - +0.059 ns
     - +0.048 ns
   * - Clock insertion delay at slow, skew
     - 1.28 ns, 0.218 ns
     - 1.35 ns, 0.134 ns
   * - Routed wire length
     - 2.55 m
     - 2.23 m
   * - Static IR drop, VDD and VSS
     - 0.037% and 0.070%
     - 0.060% and 0.101%
   * - DRC, LVS, antennas
     - 0 markers, 10 of 10, 0
     - 0 markers, 10 of 10, 0

What changed, each with its record in ``runs/``:

- Every layout stage reads plain timing, with estimates that follow the
  kit's extraction rules. Release 1.0 repaired placement, the clock tree and
  global routing under the layout tool's sign-off aim, whose crosstalk term
  had repair add buffers that no limit asks for. The added cells fell from
  10,986 (108,612 um2) to 5,374 (50,649 um2) (records "Cells added by layout"
  and "Release 1.1 area and power recovery").
- Global placement packs to 75% density, which cuts the routed wire by 13%.
  Guides that spread the filter over the south band made the wires and the
  power worse (record "Filter placement").
- Each reset synchronizer drives a balanced buffer tree, 5 levels for the
  2,632 core reset pins, where repair had built chains up to 20 buffers deep.
- Input-port registers keep a 70 ps hold margin in the flow, which covers
  the 20 to 22 ps by which sign-off reads port hold lower.
- Decoupling cells fill the empty row space before detailed routing, 1.92 nF
  between VDD and VSS, and the main and extra DRC rules pass with them.
- New reports and checks: ``make report-added``, ``make
  report-power-split``, ``make report-decap`` and ``make check-pins``.

Equivalence is shown by three checks on two netlists. Sign-off's ``rtl``
check compares the synthesized netlist with the RTL. It is a full proof
except for 270 of 10,698 compare points in the delay estimator's
accumulators, which rest on 20,000 random cycles. Sign-off's ``equiv`` check
proves the final netlist equal to the synthesized one, register by register,
in full. The project's own ``make equivalence`` proves the final netlist
equal to the RTL and ends with a certificate that the equivalence checker's
proof checker accepted, with the scan enable and test mode held at 0, the
SRAMs compared at their pins and glitches on clocks and resets not looked
for. All three passed in sign-off run 8.

What stays open: the density rules were not run and the block has no metal
fill, the SRAMs are black boxes in DRC and LVS, the SRAMs' fast model is at
-55 C, the block's Liberty models hold no derate, and three mutant survivors
cannot be reached, as in 1.0. The SRAM clock advance is 0.65 ns at slow,
above the specification's 0.55 ns aim, because the register tree is 0.07 ns
later and one delay cell in the memory branch overshoots the aim. A clock gate on the 192 SRAM read registers
would save at most about 0.6 mW but needs an RTL change.

Release 1.0
-----------

Release 1.0 is the first hand-off of Hanoi-PEQ to chip integration. It is
commit 9b574a4. A clean checkout of that commit, rebuilt and judged by ``make
signoff SIGNOFF_ARGS=--release`` (sign-off run 6), gave SIGNOFF PASS under the
release bars, and every project check in the same command passed. Its design
files are those of commit bcffded, whose clean-checkout ``make signoff
SIGNOFF_ARGS=--record`` (sign-off run 5) gave SIGNOFF PASS with the figures
below and wrote ``runs/signoff.csv``. The two runs built the same final
layout.

The release contains:

- the RTL of ``peq_top`` at TAPS = 7, unchanged since the RTL freeze at
  commit 7041305, with the reference model and the testbench,
- the constraints of ``func`` and ``shift``,
- the flow from synthesis to GDS, with its floorplan, power grid, scan,
  clock tree, routing and ECO stages,
- the hand-off views, built by ``make views``: GDS, LEF, Liberty at slow and
  fast, the final netlist, SPEF at slow and fast, the SDC of each mode and the
  return-path pin order, of which the LEF, the Liberty models, the SDCs and
  the pin order are committed in ``views/``,
- the specification, the interface, the design review, the integration notes
  and the run records.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at slow
     - +0.863 ns
   * - Setup slack, shift at slow
     - +2.260 ns
   * - Hold slack, fast, both modes
     - +0.059 ns
   * - Clock insertion delay, ``clk`` at slow, mean of the registers
     - 1.28 ns
   * - Clock skew and port-register skew at slow
     - 0.218 ns and 0.095 ns
   * - Placed cells and cell area
     - 34,209 and 510,073 um2
   * - Utilization
     - 51.8%
   * - Power, workload at typical
     - 44.1 mW
   * - Static IR drop, VDD and VSS
     - 0.037% and 0.070%
   * - DRC, LVS, antennas
     - 0 markers, 10 of 10 items, 0 violations

Changes since the RTL freeze
----------------------------

The RTL has not changed since commit 7041305. The implementation changed as
follows, each with its record in ``runs/``.

- The clock tree is built without a fixed buffer distance. Its mean insertion
  delay at slow fell from 3.00 to 1.28 ns, from 21 to 23 levels to 5 to 6, and
  the SRAM clock advance is derived anew at 0.55 ns (record "Clock tree").
- The ECO, the final timing, the clock check and the views read plain timing,
  and the extraction takes the technology LEF's via resistance. The flow's
  final timing now lies within 76 ps of sign-off's (record "Flow and sign-off
  timing").
- The shift constraints hold both resets inactive, in place of four
  exceptions that covered 2,677 reset pins (record "Timing exceptions by
  mode").
- The views are marked as generated, committed, compared with a rebuild by
  sign-off, and read back by ``make check-views`` (record "Hand-off views").
- New reports: worst paths by group, exceptions by mode, cell area by
  floorplan region, and a layout picture with each unit in its own colour.

What was not run or is estimated
--------------------------------

- The release run checks the kit's main DRC rules only, as sign-off does for
  a release over 10,000 cells. The extra rules passed on the same layout in
  sign-off runs 4 and 5.
- The kit's density rules were not run, and the block has no metal fill.
- The SRAM macros are black boxes in DRC and LVS.
- The static IR drop holds every TopMetal1 strap at an ideal supply, so the
  chip's own drop down to the pins adds to it.
- The power figure is for the workload test at the typical corner, with
  activity from a simulation without cell delays, so glitch power is left out.
- The SRAMs' fast Liberty model is at -55 C beside the cells' -40 C corner.
- The Liberty models of the block hold no derate.
- Sign-off's comparison of the synthesized netlist with the RTL is a full
  proof except for 270 of 10,698 compare points in the delay estimator's
  accumulators, which rest on 20,000 random cycles. The final netlist is
  proved equal to the synthesized one by sign-off and to the RTL by the
  project's own check, with a checked certificate.
- Three mutants survive that no legal stimulus reaches (record "Bench, coverage and mutants").

RTL changes since the freeze
----------------------------

The RTL was frozen at commit 7041305. A later change needs a reason from a
report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Change
     - Reason
   * - 2.0
     - 8948eb8
     - ``TAPS`` from 7 to 8
     - the trial synthesis at seven taps counted 29,330 cells against the planned 32,000 (record "Trial size")
   * - 2.2
     - d7c6534
     - ``STATUS.CLIPPED`` (bit 11, W1C) and ``ID`` version 2
     - design review row R22, with the clip run of the bench and 13 planted faults that fail it
   * - 3.0
     - addbfa7
     - clock gates on the SRAM read registers, opened by a read flag
     - design review row R36: the monitor's read counts of the workload and the Liberty price, 0.50 mW against a power margin of 0.32 mW; power 43.43 to 42.61 mW between flow runs 45 and 46
   * - 6.0
     - 4440401
     - feedback width as a parameter, ``peq14_top`` beside ``peq_top`` on one body, one FB wrapper file for each memory
     - the derivative ``peq14`` with 14-bit feedback (design review R61 to R65); the 12-bit configuration synthesizes to release 5.0's netlist byte for byte
   * - 7.1
     - aa8eaf7 (``eco/rtl.patch``)
     - ``STATUS.FB_HIGH`` (bit 12, W1C) and ``ID`` version 3, as a patch applied to a copy; ``rtl/`` stays 7.0's
     - the chip's software must know when the feedback ADC runs within 6 dB of full scale (design review rows R84 to R87), with the run ``+test=fbhigh`` and 13 planted faults that fail it


The ``peq14`` RTL is frozen at commit 4440401, with its outline fixed at 272
rows of 3,242 sites (die 1576.32 x 1050.84 um). Releases 4.0, 5.0 and 7.0
change no RTL, and release 7.1 changes a copy only, by a patch in ``eco/``. The outline of ``peq`` is fixed at 261 rows of 3,112 sites (die
1513.92 x 1009.26 um) on the 3.0 RTL, and from 5.0 the
channel between the memory rows is held at 4.0's 350.4 um; releases 1.0 to
3.0 had 266 rows of 3,171 sites, fixed at commit 2b3e5d7.
