# Hanoi-PEQ

Hanoi-PEQ is the downstream pre-equalizer and tilt compensator of a fiber-deep
node amplifier, built as one hard macro on IHP SG13G2 at 144 MHz. It filters
four transmit samples a clock with a 7-tap polyphase FIR on their way to the
DAC, captures transmit and feedback samples into four 256x48 SRAMs, finds the
loop delay with a sign-data correlator, adapts the filter by block LMS, and
carries the 97-bit return-path bus across the die in two flop stages. Software
reaches it over APB. The chip places four copies, one per sub-band path.

![Final layout, each unit in its own colour](runs/peq_final.png)

This is release 1.0, commit 9b574a4. The layout is 1542.24 x 1028.16 um
with 34,209 placed cells and four SRAMs. A clean checkout of that commit,
rebuilt and judged by `make signoff SIGNOFF_ARGS=--release` (sign-off run 6),
gave SIGNOFF PASS under the release bars, and every project check in the same
command passed. Its design files are those of commit bcffded, whose
clean-checkout `make signoff SIGNOFF_ARGS=--record` (sign-off run 5) wrote
`runs/signoff.csv`. Later commits change only records and notes. The
[release notes](doc/release_notes.rst) list what 1.0 contains and what
changed since the RTL freeze, and the [integration notes](doc/integration.rst)
tell a chip team how to place it.

## Targets and results

Every figure is from sign-off run 5, the clean-checkout `make signoff` of
commit bcffded, from the project's checks in that same command, or from the
bench runs that sign-off makes. Sign-off run 6, the release run of commit
9b574a4, rebuilt the same final layout and matched every recorded figure.
The records are in [runs/](runs/README.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow, func | 6.94 ns, slack >= 0 | +0.863 ns | sign-off run 5 |
| Hold at fast, every mode | slack >= 0 | +0.059 ns | sign-off run 5 |
| Scan shift at 25 MHz, setup at slow | slack >= 0 | +2.260 ns | sign-off run 5 |
| APB clock 40 MHz | met | met (slack check) | sign-off run 5 |
| Port budgets | 2.8, 3.1, 3.5, 3.5, 3.5, 10 ns | met (sdc, slack), port-register skew 0.095 ns | sign-off run 5 |
| Clock insertion delay | the specification's budget, 1.4 ns at slow | 1.28 ns mean, skew 0.218 ns | sign-off run 5 |
| Filter throughput | 4 samples a clock | 4.000 | bench run workload in sign-off run 5 |
| Filter latency | at most 8, same on every phase | 5 on every phase | bench run workload in sign-off run 5 |
| Pass-through latency | exactly 2 | 2 | bench run workload in sign-off run 5 |
| LMS cycles per tap | 256 | 256 | bench run workload in sign-off run 5 |
| Filter fanout | at most 20 loads a flop, counted through buffers | 19 on the placed layout | `make check-fanout` in run 5's `make signoff` |
| Outline | 3:2 rectangle, 53% utilization, fixed at RTL freeze | 1542.24 x 1028.16 um (1.5000), 51.8% | sign-off run 5 |
| Pin edges, macro orientation, chains, layers | as planned | 77 of 77 items | `make check-floorplan` in run 5's `make signoff` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | sign-off run 5 (routing) |
| Static IR drop | 3% per rail | 0.037% VDD, 0.070% VSS, ideal supply on every TopMetal1 strap | sign-off run 5 |
| Size | about 32,000 placed cells | 34,209 (TAPS 7) | sign-off run 5 |
| DRC, LVS, antennas | clean | 0 markers (main and extra rules), 10 of 10, 0 | sign-off run 5 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off run 5 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off run 5 |
| Power (workload, typical) | recorded | 44.1 mW | sign-off run 5 |
| Hand-off views | LEF, GDS, Liberty, netlist, SPEF, SDC read back | pass, clock-to-output within 1.8% of flat timing | `make check-views` in run 5's `make signoff` |

## Status

Closed: the layout signs off at every target under the release bars, with
`signoff/pending` empty and no `tb/pending`. The flow's final timing reads
within 76 ps of sign-off on every scene. The views are committed in
`views/`, and sign-off proves them equal to a rebuild.

Open, and written down in the records:

- The IR figure holds every TopMetal1 strap at an ideal supply, so it shows
  the block's own grid only. The chip's drop down to the pins adds to it, and
  the integration notes give its share of the 3%.
- The release run checks the kit's main DRC rules only, as sign-off does for
  a release over 10,000 cells. The extra rules passed on the same layout in
  sign-off runs 4 and 5. Density rules were not run, the block has no metal
  fill, and the SRAMs are black boxes to DRC and LVS.
- The memory's fast Liberty model is at -55 C and is used beside the cells'
  -40 C corner, and the block's own Liberty models hold no derate.
- Clock skew at slow is 0.218 ns, within the 0.25 ns budget, and is set by the
  routed wires. A tree repair after global routing was not tried.
- Three mutant survivors that no bench can reach are listed in
  [runs/bench.rst](runs/bench.rst).

The RTL is frozen at commit 7041305, and the outline at 266 rows of 3171
sites (die 1542.24 x 1028.16 um, 1,585,669 um2) since commit 2b3e5d7. Later
RTL changes need a reason from a report, a review or a failing test.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names. Every tool command stands in
`tools/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage in sign-off, the flow through placement with its checks, equivalence of the placed netlist, and the early sign-off of the placed design |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make final` | clock tree, routing, ECO, GDS and final timing |
| `make views` | LEF, Liberty at slow and fast, netlist, SPEF, SDC and the pin order |
| `make views-commit` | copies the committed views into `views/` after a layout change |
| `make check-views` | reads every view back as an integrator would |
| `make report-paths`, `make report-exceptions`, `make report-regions` | the worst paths, the exceptions by mode, and the cell area by region |
| `make signoff` | rebuilds every stage that changed, then runs sign-off and the project's checks |
| `make bench-verilator`, `make bench-four-state` | the testbench runs |
| `make netlist-checks` | scan shift through every chain, the four-state reset run and equivalence |

Build outputs go to `build/`, which is never committed. A stage runs again
when the content of its inputs changes.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | the reference model and the testbench |
| `tests/` | the scan shift and reset benches |
| `constraints/` | the SDC of each mode |
| `flow/` | the flow library and the block's stage scripts, with the return-path pin order |
| `scripts/` | the project's checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the specification, the interface, the design review, the integration notes and the release notes |
| `views/` | the committed hand-off views, generated by `make views` |
| `runs/` | run records and the layout picture |
| `tools/` | everything that names a tool |
