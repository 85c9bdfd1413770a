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

The tree holds two designs from one RTL, and release 6.0 holds both. `peq`
(top `peq_top`, 12-bit feedback, four 256x48 SRAMs) is release 5.0,
unchanged. `peq14` (top `peq14_top`, 14-bit feedback, 256x64 feedback SRAMs)
is the derivative for a chip with a 14-bit feedback ADC, released in 6.0.
Both are signed off. `make` takes `DESIGN=peq` (the default) or
`DESIGN=peq14`.

Release 5.0 is the 614.4 MS/s grade: the 4.0 RTL synthesized and laid out
again for a core clock of 153.6 MHz, signed off at 6.51 ns, on the 4.0
floorplan. It is a drop-in replacement for 4.0: the outline, every pin and
supply shape and the obstructions of its abstract equal 4.0's, and only the
Liberty models, the SDC and the pins' antenna figures are new. The layout is
1513.92 x 1009.26 um with 32,204 placed cells, of which 618 are spares (none
used), and four SRAMs. Its design files are those of commit e479c8c, whose
clean-checkout `make signoff SIGNOFF_ARGS=--record` (sign-off run 22) gave
SIGNOFF PASS with 31 checks passed, every project check passing. Its final
DEF has the MD5 8669934d3d16e489df7ca9de6a1a64cf, the start of any later
metal-only change. The release commit is c250a04 (sign-off run 23, SIGNOFF
PASS under the release bars). In the current tree the 12-bit configuration
of the shared RTL synthesizes to 5.0's netlist byte for byte, `make base`
rebuilds the 5.0 final DEF, and the clean-checkout `make signoff
SIGNOFF_ARGS=--record` of commit 8229fae (sign-off run 25) gave SIGNOFF PASS again with 31 checks passed and every
project check passing, on the same final DEF. Release 6.0 changes the shared
flow scripts only under the port loading setting, which `peq` leaves unset,
and `make base` still rebuilds the 5.0 final DEF. The clean-checkout `make
signoff SIGNOFF_ARGS=--release` of release 6.0's commit cc8ab20 (sign-off run
30) gave SIGNOFF PASS with 32 checks passed, every recorded figure matched and
every project check passing, on 5.0's final DEF and GDS rebuilt byte for
byte.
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

### peq, release 5.0

Every figure is from sign-off run 22, the clean-checkout `make signoff` of
commit e479c8c, from the project's checks in that same command, or from the
bench runs that sign-off makes. Release 4.0's figure (sign-off run 20, at
6.94 ns) is in brackets. The records are in [runs/](runs/README.rst), and the
record "Release 5.0" compares 5.0 with 4.0. The specification's core clock is
6.94 ns (576 MS/s), and the 614.4 MS/s grade that 5.0 signs off is 6.51 ns;
a 6.51 ns sign-off covers 6.94 ns as the specification's Speed grade says.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Die | at most 1,530,000 um2, 3:2, the 4.0 outline | 1513.92 x 1009.26 um, 1,527,939 um2, ratio 1.5000 (same) | sign-off run 22 (goals) |
| Abstract | size, pin and supply shapes and obstructions of 4.0 | 431 pins, 506 rectangles and 6 obstructions equal; antenna figures new on 429 pins | `make check-pins` in run 22's `make signoff`, `make check-pins-floorplan` in CI |
| Utilization | 53%, within 0.5 points on the final layout | 53.2% (52.9%) | `make check-floorplan` in run 22's `make signoff` |
| Cell area | at most 505,000 um2 (5.0 goal; 500,000 up to 4.0) | 499,987 um2, 9,130 of them spares (496,567) | sign-off run 22 (placement, goals) |
| Power, workload at typical | at most 46.9 mW at 6.51 ns (5.0 goal; 44.0 mW at 6.94 ns) | 45.79 mW (43.22 at 6.94 ns) | sign-off run 22 (power, goals) |
| Core clock, setup at slow, func | 6.51 ns grade (6.94 ns specification), slack >= 0, aim +0.1 ns | +0.403 ns at 6.51 ns (+0.443 at 6.94 ns) | sign-off run 22; record "Release 5.0" |
| Hold at fast, every mode | slack >= 0 | +0.061 ns (+0.068) | sign-off run 22 |
| Scan shift at 25 MHz, setup at slow | slack >= 0 | +0.596 ns (+0.564) | sign-off run 22 |
| APB clock 40 MHz | met | met (slack check) | sign-off run 22 |
| Port budgets | 2.8, 3.1, 3.5, 3.5, 3.5, 10 ns | met (sdc, slack), port registers within 0.055 ns of the mean (0.075) | sign-off run 22; `make check-clocks` |
| Clock tree | mean insertion at most 1.4 ns, skew at most 0.25 ns at slow | 1.319 ns, skew 0.149 ns (1.347 ns, 0.195 ns) | `make check-clocks` in run 22's `make signoff` |
| SRAM clock advance | 0.55 ns at slow, within 0.05 ns | 0.556 to 0.564 ns (0.562 to 0.570 ns) | `make check-clocks` in run 22's `make signoff` |
| Filter throughput | 4 samples a clock | 4.000 | bench run workload in sign-off run 22 |
| Filter latency | at most 8, same on every phase | 5 on every phase | bench run workload in sign-off run 22 |
| Pass-through latency | exactly 2 | 2 | bench run workload in sign-off run 22 |
| LMS cycles per tap | 256 | 256, 2,048 an update | bench run workload in sign-off run 22, `make bench-settle` |
| Clip flag, ID | STATUS bit 11, W1C, ID 0x5045_0208 | every phase at both signs, exact 511 and -512, invalid words, W1C, same-cycle set and clear, resets, read timing; ID version 2 checked on every ID read of the bench | bench run clip in sign-off run 22; 13 planted faults fail it |
| Filter fanout | at most 20 loads a flop, counted through buffers | 19 on the final layout | `make check-fanout` in run 22's `make signoff` |
| Pin edges, macro orientation, chains, layers | as planned | 77 of 77 items | `make check-floorplan` in run 22's `make signoff` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | sign-off run 22 (routing) |
| Static IR drop | 3% per rail | 0.077% VDD, 0.054% VSS (0.056%, 0.046%), ideal supply on every TopMetal1 strap | sign-off run 22 |
| Size | about 32,000 placed cells | 32,204 with 618 spares (TAPS 8) | sign-off run 22, record "Trial size" |
| DRC, LVS, antennas | clean | 0 markers (862 rules), 10 of 10, 0 | sign-off run 22 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off run 22 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off run 22 |
| Hand-off views | LEF, GDS, Liberty, netlist, SPEF, SDC read back | pass, clock-to-output within 1.8% of flat timing | `make check-views` in run 22's `make signoff` |
| Spare cells | whole, tied and unloaded, every register within 95 um | 618 left, none used; 93.0 um to a spare flop, 94.4 um to a gate group (93.0, 90.7), pass | `make report-spares` in run 22's `make signoff` |

Equivalence rests on three checks. Sign-off's `rtl` check compares the
synthesized netlist with the RTL, by proof except for 270 of 11,187 compare
points in the delay estimator's accumulators, which rest on 20,000 random
cycles. Sign-off's `equiv` check proves the final netlist equal to the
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
| Power, workload at typical | at most 50.0 mW at 6.51 ns | 47.39 mW, SRAMs 12.95 (46.72); 44.47 mW at 6.94 ns in one session of sign-off's timer | sign-off run 28 (power, goals); record "Release 6.0" |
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

Closed for `peq`: the 614.4 MS/s grade signs off at 6.51 ns at every target
of the specification and at the three goals, on the 4.0 floorplan, with
`signoff/pending` empty and no `tb/pending`, and it still does in the shared
tree of release 6.0 (sign-off run 25). The 5.0 testbench, model and scan,
settling and four-state benches, kept as committed in `tests/release50/`, pass
on the 12-bit configuration in CI (`make bench-release50`).

Closed for `peq14`: release 6.0 signs off at 6.51 ns at every target of its
specification and at its three goals (die, cell area, power), with its pins
loaded as the specification's port loading rule says, its views committed and
rebuilt, `signoff/pending` empty, and its integration and release notes
written. CI runs lock, design, bench, mutants, coverage, the flow through
placement with its checks, equivalence and the early sign-off for both
designs, and the pin-load check on release 5.0's models, which it must fail.

Open, and written down in the records:

- `peq` keeps release 5.0's pins: its input buffers stand up to 1,404 um from
  their pins, and its Liberty models lump that wire into the pin, which makes
  them pessimistic for setup by up to 0.29 ns, as the integration notes state.
- Clock leaves wider than 130 um: 6 in `peq`, 18 in `peq14` (widest 292 um),
  with their registers' arrivals within 0.008 ns, none split.
- The flow's power report counts about 5.1 mW less register power than
  sign-off's timer on the same activity (record "Flow power from the
  workload's own activity"); the 144 MHz figures of the integration notes
  (42.97 mW for `peq`, 44.47 mW for `peq14`) each come from one session of
  sign-off's timer with the flow's activity.
- The netlist, GDS and SPEF of both designs are built by `make views` and
  `make final` and not committed, as the specification's deliverables say.
- 5.0's corridor and register column carry 205 and 163 global-route overflow
  tracks; `peq14` carries 133 in all. Detailed routing leaves 0 violations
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
rows of 3,242 sites (die 1576.32 x 1050.84 um). Releases 4.0 and 5.0 change
no RTL. The outline of `peq` is fixed at 261 rows of 3,112 sites (die
1513.92 x 1009.26 um) on the 3.0 RTL, and from 5.0 the
channel between the memory rows is held at 4.0's 350.4 um; releases 1.0 to
3.0 had 266 rows of 3,171 sites, fixed at commit 2b3e5d7.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names. Every tool command stands in
`tools/`. Every target below works on the design that `DESIGN` names (`peq`
by default, or `peq14`), in `build/flow` or `build/flow14`; `make
bench-release50` and the comparison of `make check-pins` with release 4.0 are
for `peq` only, and the port loading checks for `peq14` only.

| Command | What it does |
|---|---|
| `make ci` | the test command, for both designs: bench, mutants and coverage in sign-off, the release 5.0 benches on the 12-bit configuration, the settling-time bench and its planted fault, the flow through placement with its checks, equivalence of the placed netlist, and the early sign-off of the placed design |
| `make bench-release50` | the testbench, model and scan, settling and four-state benches of release 5.0, kept unchanged in `tests/release50/`, run on the 12-bit configuration after a check that they equal their 5.0 commit |
| `make place` | synthesis, floorplan, power grid, scan and placement of the current RTL, for trials and CI |
| `make final` | the whole flow from synthesis to the routed ECO, GDS, final timing and the layout picture |
| `make base`, `make base-netlist` | lays the design's released layout out again (`build/base` for `peq` 5.0, `build/base14` for `peq14` 6.0) and checks its final DEF against the released MD5, the start of the next metal-only change; writes that base's netlist for a change that also changes the RTL |
| `make views` | LEF, Liberty at slow and fast, netlist, SPEF, SDC and the pin order |
| `make views-commit` | copies the committed views into `views/` after a layout change |
| `make check-views` | reads every view back as an integrator would: the abstract beside `peq`'s, antenna figures by port group, the netlist against the final layout, the Liberty models' clock-to-output and every input's setup and hold against flat timing |
| `make check-pin-loads`, `make check-pin-loads-fault` | for `peq14`, holds every pin of both committed Liberty models to the specification's port loading table; the same check run on release 5.0's models, which it must fail |
| `make report-port-cells`, `make report-port-cells-fault`, `make report-port-timing` | each port's cell on the final layout with its distance from the pin, and the report run on a copy with one cell moved into the core and a second load on an input; the worst setup and hold of each port group |
| `make report-paths`, `make report-classes`, `make report-exceptions`, `make report-regions` | the worst paths, the worst path of each class at placement, global route and the final layout with its cells, wire and clock share, the exceptions by mode, and the cell area by region |
| `make report-added`, `make report-wire`, `make report-power-split`, `make report-decap` | the cells that layout added by class, unit and root net, the routed wire by class and unit with the engines' joins to the memories, the workload power by group and unit, and the decoupling capacitance |
| `make check-pins`, `make check-pins-floorplan`, `make check-pins-fault` | for `peq`, compares the abstract's size, every pin rectangle and the obstructions with release 4.0's and lists the antenna figures beside 4.0's; the same on the floorplan's abstract without the obstructions; the check run on 4.0 abstracts with two pins swapped and one pin moved by a track. For `peq14`, holds the abstract to the specification's pin table (edge, layer, order), and fails it on two swapped pins and a pin moved to another edge |
| `make report-power-flow` | the flow's own workload power of the final layout at `POWER_PERIOD` (default the `clk` period), from every net's activity in the workload run on the final netlist; a flow figure, 5.2 mW under sign-off's on 5.0 because the layout tool counts less register clock-pin power |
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
