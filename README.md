# Hanoi-PEQ

Hanoi-PEQ is the downstream pre-equalizer and tilt compensator of a fiber-deep
node amplifier, built as one hard macro on IHP SG13G2 at 144 MHz. It filters
four transmit samples a clock with a 7-tap polyphase FIR on their way to the
DAC, captures transmit and feedback samples into four 256x48 SRAMs, finds the
loop delay with a sign-data correlator, adapts the filter by block LMS, and
carries the 97-bit return-path bus across the die in two flop stages. Software
reaches it over APB. The chip places four copies, one per sub-band path.

![Final layout](runs/peq_final.png)

The final layout is 1542.24 x 1028.16 um with 34,771 placed cells. A clean
checkout rebuilt by `make signoff` gives SIGNOFF PASS, and every project
check passes (sign-off run 3, commit 2b3e5d7).

## Targets and results

Figures come from sign-off run 3, made from a clean checkout of commit
2b3e5d7 (RTL as of commit 7041305), from the project's own checks in that
same `make signoff`, and from the bench. Run 2 on the same layout gave the
same figures. The records are in [runs/](runs/README.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow, func | 6.94 ns, slack >= 0 | +0.844 ns | sign-off run 3 |
| Hold at fast, every mode | slack >= 0 | +0.063 ns | sign-off run 3 |
| Scan shift at 25 MHz, setup at slow | slack >= 0 | +2.392 ns | sign-off run 3 |
| APB clock 40 MHz | met | met (slack check) | sign-off run 3 |
| Port budgets | 2.8, 3.1, 3.5, 3.5, 3.5, 10 ns | met (sdc, slack) | sign-off run 3 |
| Filter throughput | 4 samples a clock | 4.000 | bench run workload |
| Filter latency | at most 8, same on every phase | 5 on every phase | bench run workload |
| Pass-through latency | exactly 2 | 2 | bench run workload |
| LMS cycles per tap | 256 | 256 | bench run workload |
| Filter fanout | at most 20 loads a flop | 17 | `make check-fanout` on the final layout |
| Outline | 3:2 rectangle, 53% utilization | 1542.24 x 1028.16 um (1.5000), 52.5% | sign-off run 3 |
| Pin edges, macro orientation, chains, layers | as planned | 77 of 77 items | `make check-floorplan` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | sign-off run 2 (routing) |
| Static IR drop | 3% per rail | 0.056% with ideal supplies at the block pins | sign-off run 3 |
| Size | about 32,000 placed cells | 34,771 (TAPS 7) | sign-off run 3 |
| DRC, LVS, antennas | clean | 0 markers, 10 of 10, 0 | sign-off run 3 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off run 3 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off run 3 |
| Power (workload, typical) | recorded | 46.7 mW | sign-off run 3 |

## Status

The design is signed off: sign-off run 3 gave SIGNOFF PASS (29 checks
passed, none failed, `signoff/pending` empty), and the project's scripts in
`make signoff` passed: scan shift through all 9 chains, the four-state reset
run, filter fanout, floorplan and scan targets, clocks, and equivalence of the
final netlist. `runs/signoff.csv` holds the recorded figures.

Known limits of what was measured:

- The IR drop figure feeds the block over every TopMetal1 pin shape with an
  ideal supply, so it shows the block's own grid only. The chip's drop above
  the pins adds to it and must stay within its share of the 3%.
- DRC ran the kit's main and extra rules but not the density rules, and the
  SRAMs are black boxes to DRC and LVS.
- The SRAM clock advance after routing is 0.56 ns at slow, below the plan's
  0.8 ns. Timing passes with it.
- The memory's fast Liberty view is at -55 C and is used beside the cells'
  -40 C corner.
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
| `make views` | LEF, Liberty at slow and fast, netlist, SPEF and SDC |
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
| `doc/` | the specification, the interface, the design review and integration notes |
| `runs/` | run records and the layout picture |
| `tools/` | everything that names a tool |
