# Hanoi-PEQ

Hanoi-PEQ is the downstream pre-equalizer and tilt compensator of a fiber-deep
node amplifier, built as one hard macro on IHP SG13G2 at 144 MHz. It filters
four transmit samples a clock with an 8-tap polyphase FIR on their way to the
DAC, captures transmit and feedback samples into four 256x48 SRAMs, finds the
loop delay with a sign-data correlator, adapts the filter by block LMS, and
carries the 97-bit return-path bus across the die in two flop stages. Software
reaches it over APB. The chip places four copies, one per sub-band path.

![Final layout, each unit in its own colour](runs/peq_final.png)

This is release 3.0, a new layout of the 2.2 function with every mask new, at
the outline, pins and pin order of 2.2. The clip flag `STATUS.CLIPPED` and
`ID` version 2 are synthesized from the RTL, the `clk` tree is built from
each side of the lower SRAM row apart, and the SRAM read registers are
clock-gated. The layout is 1542.24 x 1028.16 um with 31,797 placed cells, of
which 616 are spares (none used), and four SRAMs. Its design files are those
of commit a5e0b95, whose clean-checkout `make signoff SIGNOFF_ARGS=--record`
(sign-off run 18) gave SIGNOFF PASS with 31 checks passed, every project check
passing, and wrote `runs/signoff.csv`. Its final DEF has the MD5
1e838eb6602d5a73bde1897a8078660f, the start of any later metal-only change.
The release commit is f72b55e, and its clean-checkout `make signoff
SIGNOFF_ARGS=--release` (sign-off run 19) gave SIGNOFF PASS under the release
bars with record 19 of 19, every project check passing, and the same final
DEF and GDS. Later commits change only records. Release 2.2 is design commit 2b44e81 with release commit d5a1a94, and its own
checkout still rebuilds its final DEF (MD5 b185f22fa89e1d705d5cd8fc1200ab1b);
release 2.1 is design commit 3aefab8 with release commit 8fef920, release 2.0
design commit 82cc6c5 with release commit d85e08e, release 1.1 commit 5a6b8cd
and release 1.0 commit 9b574a4. The [release notes](doc/release_notes.rst)
list each release with its commits and runs, and what changed and why. The
[interface](doc/interface.rst) gives what software sees, and the [integration
notes](doc/integration.rst) tell a chip team how to place the block and how
to use the spares.

## Targets and results

Every figure is from sign-off run 18, the clean-checkout `make signoff` of
commit a5e0b95, from the project's checks in that same command, or from the
bench runs that sign-off makes. The records are in [runs/](runs/README.rst),
and the record "Release 3.0" compares 3.0 with 2.2.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cell area | at most 500,000 um2 (2.0 goal) | 496,560 um2, 9,003 of them spares (2.2: 496,516) | sign-off run 18 (placement, goals) |
| Power, workload at typical | at most 44.0 mW (2.0 goal) | 42.73 mW (2.2: 43.68) | sign-off run 18 (power, goals) |
| Core clock, setup at slow, func | 6.94 ns, slack >= 0 | +0.384 ns (2.2: +0.172) | sign-off run 18; record "Release 3.0" |
| Hold at fast, every mode | slack >= 0 | +0.066 ns | sign-off run 18 |
| Scan shift at 25 MHz, setup at slow | slack >= 0 | +0.899 ns | sign-off run 18 |
| APB clock 40 MHz | met | met (slack check) | sign-off run 18 |
| Port budgets | 2.8, 3.1, 3.5, 3.5, 3.5, 10 ns | met (sdc, slack), port registers within 0.105 ns of the mean | sign-off run 18 |
| Clock tree | mean insertion at most 1.4 ns, skew at most 0.25 ns at slow | 1.295 ns, skew 0.172 ns (2.2: 1.224 ns, 0.265 ns); sign-off's parasitics 1.288 ns, 0.169 ns | `make check-clocks` in run 18's `make signoff`; sign-off run 18 (clocks) |
| SRAM clock advance | 0.55 ns at slow, within 0.05 ns | 0.535 to 0.559 ns | `make check-clocks` in run 18's `make signoff` |
| Filter throughput | 4 samples a clock | 4.000 | bench run workload in sign-off run 18 |
| Filter latency | at most 8, same on every phase | 5 on every phase | bench run workload in sign-off run 18 |
| Pass-through latency | exactly 2 | 2 | bench run workload in sign-off run 18 |
| LMS cycles per tap | 256 | 256, 2,048 an update | bench run workload in sign-off run 18, `make bench-settle` |
| Clip flag | STATUS bit 11, W1C, ID version 2 | every phase at both signs, exact 511 and -512, invalid words, W1C, same-cycle set and clear, resets, read timing | bench run clip in sign-off run 18; 13 planted faults fail it |
| Filter fanout | at most 20 loads a flop, counted through buffers | 18 on the final layout | `make check-fanout` in run 18's `make signoff` |
| Outline | 3:2 rectangle, 53% utilization, fixed at RTL freeze | 1542.24 x 1028.16 um (1.5000), 51.0% | sign-off run 18 |
| Pins | identical to release 1.0 | 431 pins, 507 shapes equal | `make check-pins` in run 18's `make signoff` |
| Pin edges, macro orientation, chains, layers | as planned | 77 of 77 items | `make check-floorplan` in run 18's `make signoff` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | sign-off run 18 (routing) |
| Static IR drop | 3% per rail | 0.046% VDD, 0.083% VSS, ideal supply on every TopMetal1 strap | sign-off run 18 |
| Size | about 32,000 placed cells | 31,797 with 616 spares (TAPS 8) | sign-off run 18, record "Trial size" |
| DRC, LVS, antennas | clean | 0 markers (862 rules), 10 of 10, 0 | sign-off run 18 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off run 18 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off run 18 |
| Hand-off views | LEF, GDS, Liberty, netlist, SPEF, SDC read back | pass, clock-to-output within 2.2% of flat timing | `make check-views` in run 18's `make signoff` |
| Spare cells | whole, tied and unloaded, every register within 95 um | 616 left, none used; 94.6 um to a spare flop, 91.3 um to a gate group, pass | `make report-spares` in run 18's `make signoff` |

Utilization lies below the specification's 53% target at the fixed outline,
which was sized for seven taps with more repair. The block's empty row space
holds decoupling cells.

Equivalence rests on three checks. Sign-off's `rtl` check compares the
synthesized netlist with the RTL, by proof except for 270 of 11,187 compare
points in the delay estimator's accumulators, which rest on 20,000 random
cycles. Sign-off's `equiv` check proves the final netlist equal to the
synthesized one in full. The project's `make equivalence` proves the final
netlist equal to the RTL with a checked certificate, with the scan enable and
test mode held at 0.

## Status

Closed: the layout signs off at every target of the specification and at
both goals of release 2.0, with `signoff/pending` empty and no `tb/pending`.
Release 3.0 closes the clock skew that 2.2 left over its budget, and `make
check-clocks` now judges the clock budgets. The window read paths, the worst
of 2.2, keep more than 1.1 ns. The worst router detours, nets of glue cells
that stood outside every fence and south of the lower SRAM row, are mended
at that cause, and no estimator net over 200 um routes more than 1.35 times
its bounding box (2.2: 2.0 times).
The interface states the clk cycle in which a transfer executes, on which
the bench's same-cycle test of the clip flag rests. The views are committed
in `views/`, and sign-off proves them equal to a rebuild.

Open, and written down in the records:

- The worst path class is now the estimator's accumulate, at +0.384 ns with
  sign-off's parasitics (2.2: +0.398 ns), through 28 to 35 cells. It was
  not worked on in 3.0.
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
- The clock gates of the SRAM read registers were priced from Liberty and
  measured on the workload only, which runs no delay search.

The RTL is frozen at commit 7041305, and the outline at 266 rows of 3171
sites (die 1542.24 x 1028.16 um, 1,585,669 um2) since commit 2b3e5d7. Later
RTL changes need a reason from a report, a review or a failing test.
Release 2.0 changed only TAPS, from 7 to 8 (commit 8948eb8), for the reason
in the record "Trial size", and holds the memory channel of release 1.0 with
the outline. Release 2.1 changes no RTL. Release 2.2 adds the clip flag and
the version (commit d7c6534) for the reason in the design review, row R22,
and release 3.0 the read-register gates (commit addbfa7) for the reason in
row R36.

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
| `make base`, `make base-netlist` | lays the 3.0 layout out again in `build/base` and checks its final DEF against the 3.0 MD5, the start of the next metal-only change; writes that base's netlist for a change that also changes the RTL |
| `make views` | LEF, Liberty at slow and fast, netlist, SPEF, SDC and the pin order |
| `make views-commit` | copies the committed views into `views/` after a layout change |
| `make check-views` | reads every view back as an integrator would |
| `make report-paths`, `make report-exceptions`, `make report-regions` | the worst paths, the exceptions by mode, and the cell area by region |
| `make report-added`, `make report-power-split`, `make report-decap` | the cells that layout added by class, unit and root net, the workload power by group and unit, and the decoupling capacitance |
| `make check-pins` | compares the abstract's pins with release 1.0's |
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
| `tests/` | the scan shift, reset and settling-time benches, and the planted faults that the project checks must catch |
| `constraints/` | the SDC of each mode |
| `flow/` | the flow library and the block's stage scripts, with the return-path pin order |
| `scripts/` | the project's checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the specification, the interface, the design review, the integration notes and the release notes |
| `views/` | the committed hand-off views, generated by `make views` |
| `runs/` | run records and the layout picture |
| `tools/` | everything that names a tool |
