# Hanoi-PEQ

Hanoi-PEQ is the downstream pre-equalizer and tilt compensator of a fiber-deep
node amplifier, built as one hard macro on IHP SG13G2 at 144 MHz. It filters
four transmit samples a clock with an 8-tap polyphase FIR on their way to the
DAC, captures transmit and feedback samples into four 256x48 SRAMs, finds the
loop delay with a sign-data correlator, adapts the filter by block LMS, and
carries the 97-bit return-path bus across the die in two flop stages. Software
reaches it over APB. The chip places four copies, one per sub-band path.

![Final layout, each unit in its own colour](runs/peq_final.png)

This is release 2.2, which adds the clip flag `STATUS.CLIPPED` and reads
version 2 in `ID`, made in metal alone on the layout of release 2.1 with 24 of
its spare cells. For the chip it is a drop-in replacement for 2.1, with the same
outline, pins, cells and supply straps; the masks Metal1 to Metal4 and Via1 to
Via3 differ. The layout is 1542.24 x 1028.16 um with 31,837 placed cells, of
which 577 are spares (24 used), and four SRAMs. Its design files are those of
commit 2b44e81, whose clean-checkout `make signoff SIGNOFF_ARGS=--record`
(sign-off run 16) gave SIGNOFF PASS with 32 checks passed, every project check
passing, and wrote `runs/signoff.csv`. That run rebuilt the 2.1 layout from the
committed 2.1 netlist with its MD5 (d039937d754565f3314a2774fa02b8ab) and gave
the 2.2 final DEF the MD5 b185f22fa89e1d705d5cd8fc1200ab1b, the start of any
later metal-only change. The release commit is d5a1a94, and its clean-checkout
`make signoff SIGNOFF_ARGS=--release` (sign-off run 17) gave SIGNOFF PASS under
the release bars with record 19 of 19, every project check passing, and the
same final DEF. Later commits change only records. Release 2.1 is design commit 3aefab8 with release commit 8fef920,
release 2.0 design commit 82cc6c5 with release commit d85e08e, release 1.1
commit 5a6b8cd and release 1.0 commit 9b574a4; the
[release notes](doc/release_notes.rst) list each release with its commits and
runs, and what changed and why. The [interface](doc/interface.rst) gives what
software sees, and the [integration notes](doc/integration.rst) tell a chip team
how to place the block and how to use the spares.

## Targets and results

Every figure is from sign-off run 16, the clean-checkout `make signoff` of
commit 2b44e81, from the project's checks in that same command, or from the
bench runs that sign-off makes. The records are in [runs/](runs/README.rst),
and the record "Release 2.2" compares 2.2 with 2.1.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cell area | at most 500,000 um2 (2.0 goal) | 496,516 um2, 8,628 of them spares (as 2.1) | sign-off run 16 (placement, goals) |
| Power, workload at typical | at most 44.0 mW (2.0 goal) | 43.68 mW (2.1: 43.66) | sign-off run 16 (power, goals) |
| Core clock, setup at slow, func | 6.94 ns, slack >= 0 | +0.172 ns; paths of the clip logic +0.142 ns or more (flow) | sign-off run 16; record "Release 2.2" |
| Hold at fast, every mode | slack >= 0 | +0.072 ns | sign-off run 16 |
| Scan shift at 25 MHz, setup at slow | slack >= 0 | +0.779 ns | sign-off run 16 |
| APB clock 40 MHz | met | met (slack check) | sign-off run 16 |
| Port budgets | 2.8, 3.1, 3.5, 3.5, 3.5, 10 ns | met (sdc, slack), port-register skew 0.184 ns | sign-off run 16 |
| Clock insertion delay | the specification's budget, 1.4 ns at slow, skew 0.25 ns | 1.22 ns mean; skew 0.265 ns (2.1: 0.269), missed (see Status) | `make check-clocks` in run 16's `make signoff` |
| SRAM clock advance | 0.55 ns at slow | 0.56 to 0.57 ns | `make check-clocks` in run 16's `make signoff` |
| Filter throughput | 4 samples a clock | 4.000 | bench run workload in sign-off run 16 |
| Filter latency | at most 8, same on every phase | 5 on every phase | bench run workload in sign-off run 16 |
| Pass-through latency | exactly 2 | 2 | bench run workload in sign-off run 16 |
| LMS cycles per tap | 256 | 256, 2,048 an update | bench run workload in sign-off run 16, `make bench-settle` |
| Clip flag | STATUS bit 11, W1C, ID version 2 | every phase at both signs, exact 511 and -512, invalid words, W1C, same-cycle set and clear, resets, read timing | bench run clip in sign-off run 16; 13 planted faults fail it |
| Metal-only change | no cell added, removed, resized or moved | 0, 0, 0, 0; 70 nets rerouted; Via4 and above unchanged | sign-off run 16 (frozen) |
| Filter fanout | at most 20 loads a flop, counted through buffers | 19 on the final layout | `make check-fanout` in run 16's `make signoff` |
| Outline | 3:2 rectangle, 53% utilization, fixed at RTL freeze | 1542.24 x 1028.16 um (1.5000), 51.0% | sign-off run 16 |
| Pins | identical to release 1.0 | 431 pins, 507 shapes equal | `make check-pins` in run 16's `make signoff` |
| Pin edges, macro orientation, chains, layers | as planned | 77 of 77 items | `make check-floorplan` in run 16's `make signoff` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | sign-off run 16 (routing) |
| Static IR drop | 3% per rail | 0.041% VDD, 0.101% VSS, ideal supply on every TopMetal1 strap | sign-off run 16 |
| Size | about 32,000 placed cells | 31,837 with 577 spares (TAPS 8) | sign-off run 16, record "Trial size" |
| DRC, LVS, antennas | clean | 0 markers (main and extra rules), 10 of 10, 0 | sign-off run 16 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off run 16 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off run 16 |
| Hand-off views | LEF, GDS, Liberty, netlist, SPEF, SDC read back | pass, clock-to-output within 1.8% of flat timing | `make check-views` in run 16's `make signoff` |
| Spare cells | used spares as listed, the rest whole, tied and unloaded | 24 used, 553 left; every register within 148.3 um of a spare flop left (2.1: 97.5 um) and 96.6 um of a gate group, pass | `make report-spares` in run 16's `make signoff` |

Utilization lies below the specification's 53% target at the fixed outline,
which was sized for seven taps with more repair. The block's empty row space
holds decoupling cells, 1.82 nF in all.

Equivalence rests on three checks. Sign-off's `rtl` check compares the
synthesized netlist with the RTL, by proof except for 270 of 11,172 compare
points in the delay estimator's accumulators, which rest on 20,000 random
cycles. Sign-off's `equiv` check proves the final netlist equal to the
synthesized one in full. The project's `make equivalence` proves the final
netlist equal to the RTL with a checked certificate, with the scan enable and
test mode held at 0.

## Status

Closed: the layout signs off at every target of releases 1.0 and 1.1 and at
both goals of release 2.0 but the clock skew below, with `signoff/pending`
empty and no `tb/pending`. Release 2.2 adds the clip flag and the new `ID` in
the RTL, the bench's clip run and 13 planted faults, the committed 2.1 netlist
and `make base`, the hand-mapped metal-only change with held wiring and
branches, sign-off's frozen check, and the spare report's list of used spares.
The views are committed in `views/`, and sign-off proves them equal to a
rebuild.

Open, and written down in the records:

- The `clk` skew is 0.265 ns at slow, over the specification's 0.25 ns
  budget, which sign-off does not judge. Five read-strip registers that a leaf
  reaches across the lower memory row get a buffer of their own and arrive one
  stage late. A metal-only change cannot move those buffers; the
  specification gives the fix for the next base change.
- The power margin is 0.32 mW and the cell-area margin 3,484 um2.
- With the spare flop of group 4 used, a register of filter phase 1 lies
  148.3 um from the nearest spare flop left, beyond the 95 um reach that the
  spares were placed for.
- The same-cycle set and clear test of the clip flag rests on an assumption
  about the bridge's execution cycle that the interface does not state (record
  "Bench, coverage and mutants").
- The IR figure holds every TopMetal1 strap at an ideal supply, so it shows
  the block's own grid only. The chip's drop down to the pins adds to it, and
  the integration notes give its share of the 3%.
- Density rules were not run, the block has no metal fill, and the SRAMs are
  black boxes to DRC and LVS. A release run checks the kit's main DRC rules
  only, as sign-off does for a release over 10,000 cells.
- The memory's fast Liberty model is at -55 C and is used beside the cells'
  -40 C corner, and the block's own Liberty models hold no derate, which the
  integration notes tell the chip to apply.
- The 192 SRAM read registers take the macro output every clock. A clock gate
  on them would save at most about 0.6 mW, but it needs an RTL change.
- Two mutant survivors that no bench can reach are listed in
  [runs/bench.rst](runs/bench.rst). The settling testbench still takes the
  start cycles from the timeline registers (record "Release 2.1").
- The global router's detour over the delay estimator, a second loss on its
  accumulate in release 2.0, was found but not mended.

The RTL is frozen at commit 7041305, and the outline at 266 rows of 3171
sites (die 1542.24 x 1028.16 um, 1,585,669 um2) since commit 2b3e5d7. Later
RTL changes need a reason from a report, a review or a failing test.
Release 2.0 changed only TAPS, from 7 to 8 (commit 8948eb8), for the reason
in the record "Trial size", and holds the memory channel of release 1.0 with
the outline. Release 2.1 changes no RTL. Release 2.2 adds the clip flag and
the version (commit d7c6534) for the reason in the design review, row R22.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names. Every tool command stands in
`tools/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage in sign-off, the settling-time bench and its planted fault, the flow through placement with its checks, equivalence of the placed netlist, and the early sign-off of the placed design |
| `make place` | synthesis, floorplan, power grid, scan and placement of the current RTL, for trials and CI |
| `make base` | lays out the committed 2.1 netlist again in `build/base` and checks its final DEF against the 2.1 MD5 |
| `make final` | the metal-only change of release 2.2 on the base (`make eco`), GDS, final timing and the layout picture |
| `make views` | LEF, Liberty at slow and fast, netlist, SPEF, SDC and the pin order |
| `make views-commit` | copies the committed views into `views/` after a layout change |
| `make check-views` | reads every view back as an integrator would |
| `make report-paths`, `make report-exceptions`, `make report-regions` | the worst paths, the exceptions by mode, and the cell area by region |
| `make report-added`, `make report-power-split`, `make report-decap` | the cells that layout added by class, unit and root net, the workload power by group and unit, and the decoupling capacitance |
| `make check-pins` | compares the abstract's pins with release 1.0's |
| `make report-spares`, `make report-spares-fault` | the spare cells of the final layout and their list, and the report run on a layout with planted faults |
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
