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

The tree holds two designs from one RTL. `peq` (top `peq_top`, 12-bit
feedback, four 256x48 SRAMs) is release 5.0 and is signed off. `peq14` (top
`peq14_top`, 14-bit feedback, 256x64 feedback SRAMs) is the derivative of
release 6.0, which has had its first full pass to GDS and sign-off and is not
yet released. `make` takes `DESIGN=peq` (the default) or `DESIGN=peq14`.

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
project check passing, on the same final DEF. The design files of 8229fae are
unchanged in later commits.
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
the engines and the filter between them (record "Derivative floorplan"). The
first pass (flow run 63) has 33,362 cells, 516,142 um2 of standard cells and
52.8% utilization, and the clean-checkout `make DESIGN=peq14 signoff
SIGNOFF_ARGS=--record` of commit 8229fae (sign-off run 26) gave SIGNOFF PASS with 30 checks passed and every project
check passing (record "First pass of peq14"), with `signoff/pending` empty. Its closure and hand-off views follow.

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

### peq14, first pass

Every figure is from sign-off run 26, the clean-checkout `make DESIGN=peq14
signoff` of commit 8229fae, or from the project's checks in that command. The
limits are the derivative's own.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Die | at most 1,693,000 um2, 3:2, 53% | 1576.32 x 1050.84 um, 1,656,460 um2, ratio 1.5001 | sign-off run 26 (goals) |
| Utilization | 53%, within 0.5 points | 52.8% | `make check-floorplan` in run 26's `make signoff` |
| Cell area | at most 546,000 um2 | 516,142 um2 | sign-off run 26 (placement, goals) |
| Power, workload at typical | at most 50.0 mW at 6.51 ns | 46.72 mW (SRAMs 12.96) | sign-off run 26 (power, goals) |
| Core clock, setup at slow, func | 6.51 ns, slack >= 0 | +0.433 ns | sign-off run 26 |
| Hold at fast, every mode | slack >= 0 | +0.067 ns | sign-off run 26 |
| Scan shift at 25 MHz, setup at slow | slack >= 0 | +0.758 ns | sign-off run 26 |
| Clock tree | mean at most 1.4 ns, skew at most 0.25 ns, SRAM advance 0.50 to 0.60 ns | 1.249 ns, 0.146 ns, 0.570 to 0.579 ns | `make check-clocks` in run 26's `make signoff` |
| Pins | the specification's pin table of `peq14` | 437 signal pins on their edges, layers and order | `make DESIGN=peq14 check-pins` |
| Filter fanout | at most 20 loads a flop | 18 | `make check-fanout` in run 26's `make signoff` |
| Pin edges, macro orientation, chains, layers | as planned | 77 of 77 items | `make check-floorplan` in run 26's `make signoff` |
| Hand-off views | read back as an integrator would | pass, clock-to-output within 1.4% of flat timing; not yet committed | `make check-views` in run 26's `make signoff` |
| Spare cells | every register within 95 um | 674, none used; 94.6 um to a spare flop, 93.1 um to a gate group | `make report-spares` in run 26's `make signoff` |
| Filter, pass-through, LMS | 4 a clock, latency 5 on every phase, 2, 256 a tap | 4, 5, 2, 256 | bench run workload in sign-off run 26 |
| Static IR drop | 3% per rail | 0.054% VDD, 0.078% VSS, ideal supply on every TopMetal1 strap | sign-off run 26 |
| Size | about 33,500 placed cells | 33,362 with 674 spares | sign-off run 26, record "Derivative trial size" |
| DRC, LVS, antennas | clean | 0 markers (862 rules), pass, 0 | sign-off run 26 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100%; 29 of 30, 19 of 20 | sign-off run 26 |

## Status

Closed for `peq`: the 614.4 MS/s grade signs off at 6.51 ns at every target
of the specification and at the three goals, on the 4.0 floorplan, with
`signoff/pending` empty and no `tb/pending`, and it still does in the shared
tree of release 6.0 (sign-off run 25). The 5.0 testbench, model and scan,
settling and four-state benches, kept as committed in `tests/release50/`, pass
on the 12-bit configuration in CI (`make bench-release50`).

Done for `peq14`: the specification, interface, model and testbench at both
widths; the RTL with the width as a parameter and both tops on one body;
the trial synthesis (28,731 cells, 414,747 um2); three floorplans priced at
placement and global routing; the chosen one fixed at the RTL freeze; a first
pass to GDS with sign-off in every mode. CI runs lock, design, bench,
mutants, coverage, the flow through placement with its checks, equivalence
and the early sign-off for both designs.

Open, and written down in the records:

- `peq14` has no committed hand-off views yet, so sign-off does not compare
  rebuilt views for it, and the integration and release notes do not cover
  it. Its closure follows.
- The feedback input buffers stand up to 971 um from their pins in `peq14`
  (1,404 um in 5.0), since the placement does not hold port buffers at their
  pins. The Liberty models lump that wire into the pin and are pessimistic
  for setup there (0.10 ns in `peq14`, 0.29 ns in 5.0), as the integration
  notes state.
- Clock leaves wider than 130 um: 6 in `peq`, 17 in `peq14`, none split.
  `make check-clocks` judges every memory row since the runs of this
  release, and found no leaf across a row on either final layout.
- The flow's power report counts 5.2 mW less register power than sign-off's
  timer on the same activity (record "Flow power from the workload's own
  activity"); the 144 MHz figure of the integration notes comes from one
  session of sign-off's timer with the flow's activity.
- 5.0's corridor and register column carry 205 and 163 global-route overflow
  tracks; `peq14` carries 151 in all. Detailed routing leaves 0 violations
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
by default, or `peq14`), in `build/flow` or `build/flow14`; `make base`,
`make bench-release50` and the comparison of `make check-pins` with release
4.0 are for `peq` only.

| Command | What it does |
|---|---|
| `make ci` | the test command, for both designs: bench, mutants and coverage in sign-off, the release 5.0 benches on the 12-bit configuration, the settling-time bench and its planted fault, the flow through placement with its checks, equivalence of the placed netlist, and the early sign-off of the placed design |
| `make bench-release50` | the testbench, model and scan, settling and four-state benches of release 5.0, kept unchanged in `tests/release50/`, run on the 12-bit configuration after a check that they equal their 5.0 commit |
| `make place` | synthesis, floorplan, power grid, scan and placement of the current RTL, for trials and CI |
| `make final` | the whole flow from synthesis to the routed ECO, GDS, final timing and the layout picture |
| `make base`, `make base-netlist` | lays the 5.0 layout out again in `build/base` and checks its final DEF against the 5.0 MD5, the start of the next metal-only change; writes that base's netlist for a change that also changes the RTL |
| `make views` | LEF, Liberty at slow and fast, netlist, SPEF, SDC and the pin order |
| `make views-commit` | copies the committed views into `views/` after a layout change |
| `make check-views` | reads every view back as an integrator would |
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
