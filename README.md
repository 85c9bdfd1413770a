# Hanoi-PEQ

Hanoi-PEQ is the downstream pre-equalizer and tilt compensator of a fiber-deep
node amplifier, built as one hard macro on IHP SG13G2 at 153.6 MHz. It filters
four transmit samples a clock with an 8-tap polyphase FIR on their way to the
DAC, captures transmit and feedback samples into four SRAMs, finds the loop
delay with a sign-data correlator, adapts the filter by block LMS, and
carries the 97-bit return-path bus across the die in two flop stages.
Software reaches it over APB. The chip places four copies, one per sub-band
path.

![Final layout of peq, each unit in its own colour](runs/peq_final.png)

The tree holds two designs from one RTL, and release 7.0 holds both. `peq`
(top `peq_top`, 12-bit feedback, four 256x48 SRAMs) is release 7.0. `peq14`
(top `peq14_top`, 14-bit feedback, 256x64 feedback SRAMs) is the derivative
for a chip with a 14-bit feedback ADC, release 6.0, unchanged. Both are
signed off. `make` takes `DESIGN=peq` (the default) or `DESIGN=peq14`.

Release 7.0 lays `peq` out again under the specification's port loading
rule, as a drop-in replacement for release 5.0: every signal input drives one
cell at its pin, every output is driven by one cell at its pin, and each
clock pin drives its tree's root there, so every signal pin loads the chip's
driver with at most 0.0082 pF and each clock pin with 0.0205 pF, where 5.0's
loaded up to 0.385 pF (record "Port loading of peq"). The RTL and the 12-bit
netlist are 5.0's, and the outline, every pin and supply shape and the
obstructions of the abstract equal 5.0's; only the Liberty models, the SDC,
the antenna figures and the GDS are new. The layout is 1513.92 x 1009.26 um
with 32,548 placed cells, of which 669 are spares (none used), and four SRAMs.
Its design files are those of commit 295c163, whose clean-checkout `make
signoff SIGNOFF_ARGS=--record` (sign-off run 32) gave SIGNOFF PASS with
31 checks passed and every project check passing. Its final DEF has the MD5
0fe38aa929fe67ca698dca3cc6658bdb, which `make base` rebuilds for the next
metal-only change. The release commit is 07e001f, whose clean-checkout `make
signoff SIGNOFF_ARGS=--release` (sign-off run 34) gave SIGNOFF PASS with 32
checks passed, every recorded figure matched and every project check passing,
with the final DEF and GDS rebuilt byte for byte; `make DESIGN=peq14 signoff
SIGNOFF_ARGS=--release` of the same commit (sign-off run 33) gave the same
verdict on release 6.0's final DEF 26148d4a and GDS d783188a.

Release 5.0, the 614.4 MS/s grade, is design commit e479c8c with release
commit c250a04 (sign-off runs 22 and 23). Its final DEF has the MD5
8669934d3d16e489df7ca9de6a1a64cf: a metal-only change of a chip that carries
5.0 starts from a clean checkout of c250a04, whose `make base` rebuilds it.
In the current tree the 12-bit configuration of the shared RTL still
synthesizes to 5.0's netlist byte for byte (`make equivalence-release50`).
Release 4.0 is design commit 9baa3e6 with release commit 23c82ee (final DEF
777453f8bc70278e4f668c10af468067); release 3.0 is design commit a5e0b95 with
release commit f72b55e (final DEF 1e838eb6602d5a73bde1897a8078660f); release
2.2 is design commit 2b44e81 with release commit d5a1a94 (final DEF
b185f22fa89e1d705d5cd8fc1200ab1b), release 2.1 design commit 3aefab8 with
release commit 8fef920, release 2.0 design commit 82cc6c5 with release commit
d85e08e, release 1.1 commit 5a6b8cd and release 1.0 commit 9b574a4. The
[release notes](doc/release_notes.rst) list each release with its commits and
runs, and what changed and why. The [interface](doc/interface.rst) gives what
software sees, and the [integration notes](doc/integration.rst) tell a chip
team how to place the block and how to use the spares.

Release 6.0, `peq14`, pairs each path with a 14-bit feedback ADC at
614.4 MS/s. Its RTL was frozen at commit 4440401 and its outline fixed at
272 rows of 3,242 sites (die 1576.32 x 1050.84 um, 1,656,460 um2) by commit
1143280. Its memories stand in two rows on the north and south edges with
the engines and the filter between them (record "Derivative floorplan").
Every signal pin drives or is driven by one cell at the pin and loads at most
0.0097 pF, and each clock pin drives its tree's root at the pin (record "Port
loading of peq14"). The layout has 33,671 placed cells, 728 of them spares
(none used), and 521,467 um2 of standard cells. Its design files are those
of commit 3460de3, whose clean-checkout `make DESIGN=peq14 signoff
SIGNOFF_ARGS=--record` (sign-off run 28) gave SIGNOFF PASS with 31 checks
passed and every project check passing. The release commit is cc8ab20, whose
clean-checkout `make DESIGN=peq14 signoff SIGNOFF_ARGS=--release` (sign-off
run 29) gave SIGNOFF PASS with 32 checks passed, every recorded figure matched
and every project check passing, with the final DEF and GDS rebuilt byte for
byte. Its final DEF has the MD5
26148d4ab36f9f563356c1e63784f00f, which `make DESIGN=peq14 base` rebuilds
for the next metal-only change. Its views are committed as
`views/peq14_top*`, and the [integration notes](doc/integration.rst),
section Derivative peq14, tell a chip team what differs from `peq_top`.

## Targets and results

### peq, release 7.0

Every figure is from sign-off run 32, the clean-checkout `make signoff` of
commit 295c163, from the project's checks in that same command, or from the
bench runs that sign-off makes. Release 5.0's figure (sign-off run 22) is in
brackets. The records are in [runs/](runs/README.rst); the records "Release
7.0" and "Port loading of peq" compare 7.0 with 5.0. The specification's core
clock is 6.94 ns (576 MS/s), and the 614.4 MS/s grade that 5.0 and 7.0 sign
off is 6.51 ns; a 6.51 ns sign-off covers 6.94 ns as the specification's
Speed grade says.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Die | at most 1,530,000 um2, 3:2, the 5.0 outline | 1513.92 x 1009.26 um, 1,527,939 um2, ratio 1.5000 (same) | sign-off run 32 (goals) |
| Abstract | size, pin and supply shapes and obstructions of 5.0 | 431 pins, 506 rectangles and 6 obstructions equal, every line equal but the antenna figures | `make check-pins` and `make check-views` in run 32's `make signoff`, `make check-pins-floorplan` in CI |
| Port loading | a cell at every pin, 0.010 pF a signal pin, 0.025 pF a clock pin, within 35 um | at most 0.0082 pF, `clk` 0.0204 and `pclk` 0.0205 pF; every cell within 26.9 um of its pin (0.385 pF, up to 1,515 um) | `make check-pin-loads` and `report-port-cells` with their faults in run 32's `make signoff` |
| Utilization | 53%, within 0.5 points on the final layout | 53.3% (53.2%) | `make check-floorplan` in run 32's `make signoff` |
| Cell area | at most 505,000 um2 | 502,612 um2, 9,567 of them spares (499,987) | sign-off run 32 (placement, goals) |
| Power, workload at typical | at most 46.9 mW at 6.51 ns | 46.07 mW (45.79); 43.29 mW at 6.94 ns in OpenROAD's timer | sign-off run 32 (power, goals); `make report-power-timer` on flow run 68 |
| Core clock, setup at slow, func | 6.51 ns grade (6.94 ns specification), slack >= 0, aim +0.1 ns | +0.384 ns (+0.403) | sign-off run 32 |
| Hold at fast, every mode | slack >= 0 | +0.056 ns (+0.061) | sign-off run 32 |
| Scan shift at 25 MHz, setup at slow | slack >= 0 | +0.746 ns (+0.596) | sign-off run 32 |
| APB clock 40 MHz | met | met (slack check) | sign-off run 32 |
| Port budgets | 2.8, 3.1, 3.5, 3.5, 3.5, 10 ns | met (sdc, slack), every input group's hold at fast at least +0.102 ns in the flow's extraction | sign-off run 32; `make report-port-timing` on flow run 68 |
| Clock tree | mean insertion at most 1.4 ns, skew at most 0.25 ns, SRAM advance 0.50 to 0.60 ns, no leaf across a memory row | 1.271 ns, 0.159 ns, 0.570 to 0.577 ns, 0 across (1.319, 0.149, 0.556 to 0.564) | `make check-clocks` in run 32's `make signoff` |
| Filter throughput | 4 samples a clock | 4.000 | bench run workload in sign-off run 32 |
| Filter latency | at most 8, same on every phase | 5 on every phase | bench run workload in sign-off run 32 |
| Pass-through latency | exactly 2 | 2 | bench run workload in sign-off run 32 |
| LMS cycles per tap | 256 | 256, 2,048 an update | bench run workload in sign-off run 32 |
| Filter fanout | at most 20 loads a flop, counted through buffers | 19 on the final layout (19) | `make check-fanout` in run 32's `make signoff` |
| Pin edges, macro orientation, chains, layers | as planned | 77 of 77 items | `make check-floorplan` in run 32's `make signoff` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | sign-off run 32 (routing) |
| Static IR drop | 3% per rail | 0.090% VDD, 0.031% VSS (0.077%, 0.054%), ideal supply on every TopMetal1 strap | sign-off run 32 |
| Size | about 32,000 placed cells | 32,548 with 669 spares (32,204) | sign-off run 32 |
| DRC, LVS, antennas | clean | 0 markers (862 rules), 10 of 10, 0 | sign-off run 32 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off run 32 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off run 32 |
| Hand-off views | committed and rebuilt; read back as an integrator would | 7 of 7 rebuilt; clock-to-output within 0.1% and input setup and hold within 0.001 ns of flat timing | sign-off run 32 (rebuilt); `make check-views` in its `make signoff` |
| Spare cells | whole, tied and unloaded, every register within 95 um | 669 in 47 groups, none used; 88.6 um to a spare flop, 89.2 um to a gate group (618; 93.0, 94.4) | `make report-spares` in run 32's `make signoff` |
| Base of metal-only changes | the final DEF rebuilt byte for byte | 0fe38aa929fe67ca698dca3cc6658bdb | `make base` on the design commit |

Equivalence rests on three checks. Sign-off's `rtl` check compares the
synthesized netlist with the RTL, by proof except for the next states of 269
of 3,381 registers, the delay estimator's accumulators, which rest on 64
random runs of 20,000 cycles (run 32). Sign-off's `equiv` check proves the final netlist equal to the
synthesized one in full. The project's `make equivalence` proves the final
netlist equal to the RTL with a checked certificate, with the scan enable and
test mode held at 0.

### peq14, release 6.0

Every figure is from sign-off run 28, the clean-checkout `make DESIGN=peq14
signoff` of commit 3460de3, or from the project's checks in that command.
The first pass (sign-off run 26, commit 8229fae) is in brackets. The limits
are the derivative's own, and the record "Release 6.0" sets both beside
`peq` 5.0.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Die | at most 1,656,500 um2, the outline fixed at the RTL freeze | 1576.32 x 1050.84 um, 1,656,460 um2, ratio 1.5001 (same) | sign-off run 28 (goals) |
| Utilization | 53%, within 0.5 points | 53.1% (52.8%) | `make check-floorplan` in run 28's `make signoff` |
| Cell area | at most 527,900 um2 | 521,467 um2 (516,142) | sign-off run 28 (placement, goals) |
| Power, workload at typical | at most 50.0 mW at 6.51 ns | 47.39 mW, SRAMs 12.95 (46.72); 44.52 mW at 6.94 ns in OpenROAD's timer | sign-off run 28 (power, goals); `make DESIGN=peq14 report-power-timer` on its rebuilt layout |
| Core clock, setup at slow, func | 6.51 ns, slack >= 0 | +0.383 ns (+0.433) | sign-off run 28 |
| Hold at fast, every mode | slack >= 0 | +0.055 ns (+0.067) | sign-off run 28 |
| Scan shift at 25 MHz, setup at slow | slack >= 0 | +0.383 ns (+0.758) | sign-off run 28 |
| Port budgets | 2.8, 3.1, 3.5, 3.5, 3.5, 10 ns | met (sdc, slack); port registers within 0.053 ns of the mean | sign-off run 28; `make check-clocks` |
| Port loading | a cell at every pin, 0.010 pF a signal pin, 0.025 pF a clock pin | at most 0.0097 pF, `clk` 0.0206 and `pclk` 0.0208 pF; every cell within 31.8 um of its pin (0.291 pF, up to 1,339 um) | `make DESIGN=peq14 check-pin-loads` and `report-port-cells` in run 28's `make signoff` |
| Clock tree | mean at most 1.4 ns, skew at most 0.25 ns, SRAM advance 0.50 to 0.60 ns, no leaf across a memory row | 1.295 ns, 0.121 ns, 0.535 to 0.541 ns, 0 across (1.249, 0.146, 0.570 to 0.579) | `make check-clocks` in run 28's `make signoff` |
| Pins | the specification's pin table of `peq14` | 437 signal pins on their edges, layers and order | `make DESIGN=peq14 check-pins` in run 28's `make signoff` |
| Filter fanout | at most 20 loads a flop | 18 (18) | `make check-fanout` in run 28's `make signoff` |
| Pin edges, macro orientation, chains, layers | as planned | 77 of 77 items | `make check-floorplan` in run 28's `make signoff` |
| Hand-off views | committed and rebuilt; read back as an integrator would | 7 of 7 rebuilt; clock-to-output within 0.2% and input setup and hold within 0.002 ns of flat timing | sign-off run 28 (rebuilt); `make check-views` in its `make signoff` |
| Spare cells | every register within 95 um | 728 in 51 groups, none used; 91.3 um to a spare flop, 91.4 um to a gate group (674; 94.6, 93.1) | `make report-spares` in run 28's `make signoff` |
| Filter, pass-through, LMS | 4 a clock, latency 5 on every phase, 2, 256 a tap | 4, 5, 2, 256 | bench run workload in sign-off run 28 |
| Static IR drop | 3% per rail | 0.048% VDD, 0.082% VSS (0.054%, 0.078%), ideal supply on every TopMetal1 strap | sign-off run 28 |
| Size | about 33,500 placed cells | 33,671 with 728 spares (33,362) | sign-off run 28, record "Derivative trial size" |
| DRC, LVS, antennas | clean | 0 markers (862 rules), 11 of 11, 0 | sign-off run 28 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100%; 29 of 30, 19 of 20 | sign-off run 28 |
| Base of metal-only changes | the final DEF rebuilt byte for byte | 26148d4ab36f9f563356c1e63784f00f | `make DESIGN=peq14 base` on the design commit |

## Status

Closed for `peq`: release 7.0 signs off at 6.51 ns at every target of the
specification and at the three goals (die, cell area at 502,612 of
505,000 um2, power at 46.07 of 46.9 mW), as a drop-in for release 5.0 with
every signal pin under the port loading rule, its views renewed and rebuilt,
`signoff/pending` empty and no `tb/pending`. The 5.0
testbench, model and scan, settling and four-state benches, kept as committed
in `tests/release50/`, pass on the 12-bit configuration in CI (`make
bench-release50`), and the release 5.0 scan bench passes on 7.0's netlist in
`make signoff`.

Closed for `peq14`: release 6.0 signs off at 6.51 ns at every target of its
specification and at its three goals (die, cell area, power), with its pins
loaded as the specification's port loading rule says, its views committed and
rebuilt, `signoff/pending` empty, and its integration and release notes
written; release 7.0 rebuilds its final DEF and GDS byte for byte. CI runs
lock, design, bench, mutants, coverage, the flow through placement with its
checks, equivalence and the early sign-off for both designs, and the pin-load
check on release 5.0's models, which it must fail, for both.

Open, and written down in the records:

- Clock leaves wider than 130 um: 9 in `peq` 7.0 (widest 211.5 um), 18 in
  `peq14` (widest 292 um), with their registers' arrivals within 0.008 ns,
  none split.
- The layout tool's power report counts about 5 mW less register power than
  OpenROAD's timer on the same activity; `make report-power-timer` gives the
  timer's figure, within 0.07 mW of sign-off's at 6.51 ns on both designs, and
  the 144 MHz figures of the integration notes come from it.
- The cell area of `peq` leaves 2,388 um2 under its goal, and the next change
  of its layout must be priced against it.
- The 35 um reach of a pin cell is the project's own figure for "at the pin";
  no sign-off limit holds a port cell at its pin, and `make report-port-cells`
  does.
- The netlist, GDS and SPEF of both designs are built by `make views` and
  `make final` and not committed, as the specification's deliverables say.
- Global routing leaves 110 overflow tracks in `peq` 7.0 (544 in 5.0) and
  133 in `peq14`, all with free tracks; detailed routing leaves 0 violations
  in both.
- The IR figure holds every TopMetal1 strap at an ideal supply, so it shows
  the block's own grid only. The chip's drop down to the pins adds to it, and
  the integration notes give its share of the 3%.
- Density rules were not run, the block has no metal fill, and the SRAMs are
  black boxes to DRC and LVS. A release run checks the kit's main DRC rules
  only, as sign-off does for a release over 10,000 cells.
- The memory's fast Liberty model is at -55 C and is used beside the cells'
  -40 C corner, and the block's own Liberty models hold no derate, which the
  integration notes tell the chip to apply.
- Two mutant survivors that no bench can reach are listed in
  [runs/bench.rst](runs/bench.rst), the same in both configurations. The
  settling testbench still takes the start cycles from the timeline
  registers (record "Release 2.1").

## RTL changes since the freeze

The RTL was frozen at commit 7041305. A later change needs a reason from a
report, a review or a failing test.

| Release | Commit | Change | Reason |
|---|---|---|---|
| 2.0 | 8948eb8 | `TAPS` from 7 to 8 | the trial synthesis at seven taps counted 29,330 cells against the planned 32,000 (record "Trial size") |
| 2.2 | d7c6534 | `STATUS.CLIPPED` (bit 11, W1C) and `ID` version 2 | design review row R22, with the clip run of the bench and 13 planted faults that fail it |
| 3.0 | addbfa7 | clock gates on the SRAM read registers, opened by a read flag | design review row R36: the monitor's read counts of the workload and the Liberty price, 0.50 mW against a power margin of 0.32 mW; power 43.43 to 42.61 mW between flow runs 45 and 46 |
| 6.0 | 4440401 | feedback width as a parameter, `peq14_top` beside `peq_top` on one body, one FB wrapper file for each memory | the derivative `peq14` with 14-bit feedback (design review R61 to R65); the 12-bit configuration synthesizes to release 5.0's netlist byte for byte |

The `peq14` RTL is frozen at commit 4440401, with its outline fixed at 272
rows of 3,242 sites (die 1576.32 x 1050.84 um). Releases 4.0, 5.0 and 7.0
change no RTL. The outline of `peq` is fixed at 261 rows of 3,112 sites (die
1513.92 x 1009.26 um) on the 3.0 RTL, and from 5.0 the
channel between the memory rows is held at 4.0's 350.4 um; releases 1.0 to
3.0 had 266 rows of 3,171 sites, fixed at commit 2b3e5d7.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names. Every tool command stands in
`tools/`. Every target below works on the design that `DESIGN` names (`peq`
by default, or `peq14`), in `build/flow` or `build/flow14`; `make
bench-release50`, `make check-views-fault` and the comparison of `make
check-pins` with release 5.0 are for `peq` only.

| Command | What it does |
|---|---|
| `make ci` | the test command, for both designs: bench, mutants and coverage in sign-off, the release 5.0 benches on the 12-bit configuration, the settling-time bench and its planted fault, the flow through placement with its checks, equivalence of the placed netlist, and the early sign-off of the placed design |
| `make bench-release50` | the testbench, model and scan, settling and four-state benches of release 5.0, kept unchanged in `tests/release50/`, run on the 12-bit configuration after a check that they equal their 5.0 commit |
| `make place` | synthesis, floorplan, power grid, scan and placement of the current RTL, for trials and CI |
| `make final` | the whole flow from synthesis to the routed ECO, GDS, final timing and the layout picture |
| `make base`, `make base-netlist` | lays the design's released layout out again (`build/base` for `peq` 7.0, `build/base14` for `peq14` 6.0; a chip that carries `peq` 5.0 takes `make base` of commit c250a04) and checks its final DEF against the released MD5, the start of the next metal-only change; writes that base's netlist for a change that also changes the RTL |
| `make views` | LEF, Liberty at slow and fast, netlist, SPEF, SDC and the pin order |
| `make views-commit` | copies the committed views into `views/` after a layout change |
| `make check-views`, `make check-views-fault` | reads every view back as an integrator would: the abstract beside release 5.0's, which `peq`'s must equal but for the antenna figures, antenna figures by port group, the netlist against the final layout, the Liberty models' clock-to-output and every input's setup and hold against flat timing; the read-back of `peq` against a copy of 5.0's abstract with one pin moved by a track, which it must fail |
| `make check-pin-loads`, `make check-pin-loads-fault` | holds every pin of both committed Liberty models to the design's table in the specification's port loading section; the same check run on release 5.0's models, read from commit c250a04, which it must fail |
| `make report-port-cells`, `make report-port-cells-fault`, `make report-port-timing` | each port's cell on the final layout with its distance from the pin, and the report run on a copy with one cell moved into the core and a second load on an input; the worst setup and hold of each port group, on the final layout or at `PORT_TIMING_STAGE` with placement estimates |
| `make report-paths`, `make report-classes`, `make report-exceptions`, `make report-regions` | the worst paths, the worst path of each class at placement, global route and the final layout with its cells, wire and clock share, the exceptions by mode, and the cell area by region |
| `make report-added`, `make report-wire`, `make report-power-split`, `make report-decap` | the cells that layout added by class, unit and root net, the routed wire by class and unit with the engines' joins to the memories, the workload power by group and unit, and the decoupling capacitance |
| `make check-pins`, `make check-pins-floorplan`, `make check-pins-fault` | for `peq`, compares the abstract's size, every pin rectangle and the obstructions with release 5.0's and lists the antenna figures beside 5.0's; the same on the floorplan's abstract without the obstructions; the check run on 5.0 abstracts with two pins swapped and one pin moved by a track. For `peq14`, holds the abstract to the specification's pin table (edge, layer, order), and fails it on two swapped pins and a pin moved to another edge |
| `make report-power-flow`, `make report-power-timer` | the workload power of the final layout at `POWER_PERIOD` (default the `clk` period), from every net's activity in the workload run on the final netlist: the layout tool's figure, about 5 mW under sign-off's because it counts less register clock-pin power, and the same activity and wires in OpenROAD's timer, the tool of sign-off's power check, within 0.07 mW of sign-off's at 6.51 ns |
| `make report-congestion`, `make report-corridor` | the global-route overflow by floorplan region and layer, with a map; the pass-through corridor's tracks by layer on the power grid before placement |
| `make activity`, `make report-read-power` | the SRAM reads and read register clock pulses of the manual and workload bench tests, and the price of the read register gates on the final layout |
| `make report-spares`, `make report-spares-fault` | the spare cells of the final layout and their list, and the report run on a layout with planted faults |
| `make check-clocks`, `make check-clocks-fault`, `make check-clocks-row-fault` | the clock trees of the final layout judged against the specification's budgets and the memory rows, the check run with a skew budget below the tree's, and on a copy with one register of a leaf moved across the north row |
| `make signoff` | rebuilds every stage that changed, then runs sign-off and the project's checks |
| `make bench-verilator`, `make bench-four-state` | the testbench runs |
| `make bench-settle`, `make bench-settle-fault` | the settling-time testbench in continuous mode, and the same bench on an RTL copy with every capture one cycle late, which it must fail |
| `make netlist-checks` | scan shift through every chain, the four-state reset run and equivalence |

Build outputs go to `build/`, which is never committed. A stage runs again
when the content of its inputs changes.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | the reference model and the testbench, both for either feedback width |
| `tests/` | the scan shift, reset and settling-time benches, the read activity monitor and its pricing, and the planted faults that the project checks must catch |
| `constraints/` | the SDC of each mode and the core clock period that both read |
| `flow/` | the flow library and the stage scripts shared by both designs (`flow/peq`), and the settings, floorplan and pin order of `peq14` (`flow/peq14`) |
| `scripts/` | the project's checks |
| `signoff/` | the sign-off configuration of each design, the specification's limits and the open items |
| `doc/` | the specification, the interface, the design review, the integration notes and the release notes |
| `views/` | the committed hand-off views, generated by `make views` |
| `runs/` | run records and the layout picture |
| `tools/` | everything that names a tool |
