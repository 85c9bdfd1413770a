# Hanoi-PEQ

Hanoi-PEQ is the downstream pre-equalizer and tilt compensator of a fiber-deep
node amplifier, built as one hard macro on IHP SG13G2 at 144 MHz. It filters
four transmit samples a clock with an 8-tap polyphase FIR on their way to the
DAC, captures transmit and feedback samples into four 256x48 SRAMs, finds the
loop delay with a sign-data correlator, adapts the filter by block LMS, and
carries the 97-bit return-path bus across the die in two flop stages. Software
reaches it over APB. The chip places four copies, one per sub-band path.

![Final layout, each unit in its own colour](runs/peq_final.png)

This is release 4.0, the 3.0 function laid out again on an outline sized
to the specification's 53% utilization. The RTL, the function and the pin
names, edges, layers and order are those of 3.0; the outline, every pin
position and every mask are new, so it is not a drop-in for 3.0. The layout
is 1513.92 x 1009.26 um with 31,960 placed cells, of which 616 are spares
(none used), and four SRAMs. Its design files are those of commit 9baa3e6,
whose clean-checkout `make signoff SIGNOFF_ARGS=--record` (sign-off run 20)
gave SIGNOFF PASS with 31 checks passed, every project check passing,
and wrote `runs/signoff.csv`. Its final DEF has the MD5
777453f8bc70278e4f668c10af468067, the start of any later metal-only change.
The release commit is 23c82ee, and its clean-checkout `make signoff
SIGNOFF_ARGS=--release` (sign-off run 21) gave SIGNOFF PASS under the release
bars with record 19 of 19, every project check passing, and the same final
DEF and GDS. Later commits change only records. Release 3.0 is
design commit a5e0b95 with release commit f72b55e, and its own checkout
still rebuilds its final DEF (MD5 1e838eb6602d5a73bde1897a8078660f); release 2.2 is design commit 2b44e81
with release commit d5a1a94 (final DEF b185f22fa89e1d705d5cd8fc1200ab1b),
release 2.1 design commit 3aefab8 with release commit 8fef920, release 2.0
design commit 82cc6c5 with release commit d85e08e, release 1.1 commit
5a6b8cd and release 1.0 commit 9b574a4. The [release
notes](doc/release_notes.rst) list each release with its commits and runs,
and what changed and why. The [interface](doc/interface.rst) gives what
software sees, and the [integration notes](doc/integration.rst) tell a chip
team how to place the block and how to use the spares.

## Targets and results

Every figure is from sign-off run 20, the clean-checkout `make signoff` of
commit 9baa3e6, from the project's checks in that same command, or from the
bench runs that sign-off makes. Release 3.0's figure (sign-off run 18) is in
brackets. The records are in [runs/](runs/README.rst), and the record
"Release 4.0" compares 4.0 with 3.0.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Die | at most 1,530,000 um2, 3:2 (4.0 limit) | 1513.92 x 1009.26 um, 1,527,939 um2, ratio 1.5000 (1,585,669) | sign-off run 20 (goals) |
| Utilization | 53%, within 0.5 points on the final layout | 52.9% (51.0%) | `make check-floorplan` in run 20's `make signoff` |
| Cell area | at most 500,000 um2 (2.0 goal) | 496,567 um2, 9,003 of them spares (496,560) | sign-off run 20 (placement, goals) |
| Power, workload at typical | at most 44.0 mW (2.0 goal) | 43.22 mW (42.73) | sign-off run 20 (power, goals) |
| Core clock, setup at slow, func | 6.94 ns, slack >= 0; 4.0: no lower than +0.172 ns, aim +0.384 ns | +0.443 ns (+0.384) | sign-off run 20; record "Release 4.0" |
| Hold at fast, every mode | slack >= 0 | +0.068 ns (+0.066) | sign-off run 20 |
| Scan shift at 25 MHz, setup at slow | slack >= 0 | +0.564 ns (+0.899) | sign-off run 20 |
| APB clock 40 MHz | met | met (slack check) | sign-off run 20 |
| Port budgets | 2.8, 3.1, 3.5, 3.5, 3.5, 10 ns | met (sdc, slack), port registers within 0.075 ns of the mean (0.106) | sign-off run 20; `make check-clocks` |
| Clock tree | mean insertion at most 1.4 ns, skew at most 0.25 ns at slow | 1.347 ns, skew 0.195 ns (1.295 ns, 0.172 ns) | `make check-clocks` in run 20's `make signoff` |
| SRAM clock advance | 0.55 ns at slow, within 0.05 ns | 0.562 to 0.570 ns (0.535 to 0.559 ns) | `make check-clocks` in run 20's `make signoff` |
| Filter throughput | 4 samples a clock | 4.000 | bench run workload in sign-off run 20 |
| Filter latency | at most 8, same on every phase | 5 on every phase | bench run workload in sign-off run 20 |
| Pass-through latency | exactly 2 | 2 | bench run workload in sign-off run 20 |
| LMS cycles per tap | 256 | 256, 2,048 an update | bench run workload in sign-off run 20, `make bench-settle` |
| Clip flag, ID | STATUS bit 11, W1C, ID 0x5045_0208 | every phase at both signs, exact 511 and -512, invalid words, W1C, same-cycle set and clear, resets, read timing; ID version 2 checked on every ID read of the bench | bench run clip in sign-off run 20; 13 planted faults fail it |
| Filter fanout | at most 20 loads a flop, counted through buffers | 18 on the final layout | `make check-fanout` in run 20's `make signoff` |
| Pins | names, edges, layers, widths and order of release 3.0 | 431 pins equal, all moved to the new outline | `make check-pins` in run 20's `make signoff` |
| Pin edges, macro orientation, chains, layers | as planned | 77 of 77 items | `make check-floorplan` in run 20's `make signoff` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | sign-off run 20 (routing) |
| Static IR drop | 3% per rail | 0.056% VDD, 0.046% VSS (0.046%, 0.083%), ideal supply on every TopMetal1 strap | sign-off run 20 |
| Size | about 32,000 placed cells | 31,960 with 616 spares (TAPS 8) | sign-off run 20, record "Trial size" |
| DRC, LVS, antennas | clean | 0 markers (862 rules), 10 of 10, 0 | sign-off run 20 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off run 20 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off run 20 |
| Hand-off views | LEF, GDS, Liberty, netlist, SPEF, SDC read back | pass, clock-to-output within 2.0% of flat timing | `make check-views` in run 20's `make signoff` |
| Spare cells | whole, tied and unloaded, every register within 95 um | 616 left, none used; 93.0 um to a spare flop, 90.7 um to a gate group (94.6, 91.3), pass | `make report-spares` in run 20's `make signoff` |

Equivalence rests on three checks. Sign-off's `rtl` check compares the
synthesized netlist with the RTL, by proof except for 270 of 11,187 compare
points in the delay estimator's accumulators, which rest on 20,000 random
cycles. Sign-off's `equiv` check proves the final netlist equal to the
synthesized one in full. The project's `make equivalence` proves the final
netlist equal to the RTL with a checked certificate, with the scan enable and
test mode held at 0.

## Status

Closed: the layout signs off at every target of the specification and at
both goals, on the specification's 4.0 outline, with `signoff/pending` empty
and no `tb/pending`. The outline comes from the measured growth of 3.0, and
`make check-floorplan` holds the final layout within half a point of 53%.
The floorplan places every pin, the regions and the channel from the
outline and the memories; the channel is sized so that its global-route
overflow stays below 3.0's, and `make report-congestion` gives the overflow
by region with a map. The routed ECO repairs every path under 0.3 ns, so no
path that routing spoilt reaches sign-off below the estimator's accumulate.
The gates of the SRAM read registers were measured and priced in a run with
a delay search (`make activity`, `make report-read-power`): they save
0.52 mW during the search, and 0.62 mW in the workload. The views are
committed in `views/`, and sign-off proves them equal to a rebuild.

Open, and written down in the records:

- The worst path class is the estimator's accumulate, at +0.443 ns with
  sign-off's parasitics (3.0: +0.384 ns), through 28 to 35 cells. It was
  not worked on, since it stays above 0.2 ns.
- Power rose from 42.73 to 43.22 mW with the wire length (2.61 m to
  2.71 m); the goal holds with 0.78 mW to spare. The cause in the
  placement was not traced further.
- The `clk` skew rose from 0.172 to 0.195 ns, within its 0.25 ns budget, and
  three leaves are wider than the tree builder's 150 um setting (four in
  3.0). The specification now says what that setting bounds.
- The register column and the corridor, 25.6 um narrower, carry more
  global-route overflow than in 3.0 (587 tracks against 262), all with free
  tracks; detailed routing leaves 0 violations.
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
  [runs/bench.rst](runs/bench.rst). The settling testbench still takes the
  start cycles from the timeline registers (record "Release 2.1").

## RTL changes since the freeze

The RTL was frozen at commit 7041305. A later change needs a reason from a
report, a review or a failing test.

| Release | Commit | Change | Reason |
|---|---|---|---|
| 2.0 | 8948eb8 | `TAPS` from 7 to 8 | the trial synthesis at seven taps counted 29,330 cells against the planned 32,000 (record "Trial size") |
| 2.2 | d7c6534 | `STATUS.CLIPPED` (bit 11, W1C) and `ID` version 2 | design review row R22, with the clip run of the bench and 13 planted faults that fail it |
| 3.0 | addbfa7 | clock gates on the SRAM read registers, opened by a read flag | design review row R36: the monitor's read counts of the workload and the Liberty price, 0.50 mW against a power margin of 0.32 mW; power 43.43 to 42.61 mW between flow runs 45 and 46 |

Release 4.0 changes no RTL. The outline is fixed at 261 rows of 3,112 sites
(die 1513.92 x 1009.26 um) on the 3.0 RTL; releases 1.0 to 3.0 had 266 rows
of 3,171 sites, fixed at commit 2b3e5d7.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names. Every tool command stands in
`tools/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage in sign-off, the settling-time bench and its planted fault, the flow through placement with its checks, equivalence of the placed netlist, and the early sign-off of the placed design |
| `make place` | synthesis, floorplan, power grid, scan and placement of the current RTL, for trials and CI |
| `make final` | the whole flow from synthesis to the routed ECO, GDS, final timing and the layout picture |
| `make base`, `make base-netlist` | lays the 4.0 layout out again in `build/base` and checks its final DEF against the 4.0 MD5, the start of the next metal-only change; writes that base's netlist for a change that also changes the RTL |
| `make views` | LEF, Liberty at slow and fast, netlist, SPEF, SDC and the pin order |
| `make views-commit` | copies the committed views into `views/` after a layout change |
| `make check-views` | reads every view back as an integrator would |
| `make report-paths`, `make report-exceptions`, `make report-regions` | the worst paths, the exceptions by mode, and the cell area by region |
| `make report-added`, `make report-power-split`, `make report-decap` | the cells that layout added by class, unit and root net, the workload power by group and unit, and the decoupling capacitance |
| `make check-pins`, `make check-pins-fault` | compares the abstract's pins with release 3.0's by name, direction, edge, layer, width and order, and the check run on an abstract with two pins swapped |
| `make report-congestion` | the global-route overflow by floorplan region, with a map |
| `make activity`, `make report-read-power` | the SRAM reads and read register clock pulses of the manual and workload bench tests, and the price of the read register gates on the final layout |
| `make report-spares`, `make report-spares-fault` | the spare cells of the final layout and their list, and the report run on a layout with planted faults |
| `make check-clocks`, `make check-clocks-fault` | the clock trees of the final layout judged against the specification's budgets, and the check run with a skew budget below the tree's |
| `make signoff` | rebuilds every stage that changed, then runs sign-off and the project's checks |
| `make bench-verilator`, `make bench-four-state` | the testbench runs |
| `make bench-settle`, `make bench-settle-fault` | the settling-time testbench in continuous mode, and the same bench on an RTL copy with every capture one cycle late, which it must fail |
| `make netlist-checks` | scan shift through every chain, the four-state reset run and equivalence |

Build outputs go to `build/`, which is never committed. A stage runs again
when the content of its inputs changes.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | the reference model and the testbench |
| `tests/` | the scan shift, reset and settling-time benches, the read activity monitor and its pricing, and the planted faults that the project checks must catch |
| `constraints/` | the SDC of each mode |
| `flow/` | the flow library and the block's stage scripts, with the return-path pin order |
| `scripts/` | the project's checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the specification, the interface, the design review, the integration notes and the release notes |
| `views/` | the committed hand-off views, generated by `make views` |
| `runs/` | run records and the layout picture |
| `tools/` | everything that names a tool |
