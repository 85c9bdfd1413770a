# Hanoi-PEQ

Hanoi-PEQ is the downstream pre-equalizer and tilt compensator of a fiber-deep
node amplifier, built as one hard macro on IHP SG13G2 at 153.6 MHz. It filters
four transmit samples a clock with an 8-tap polyphase FIR on their way to the
DAC, captures transmit and feedback samples into four SRAMs, finds the loop
delay with a sign-data correlator, adapts the filter by block LMS, and
carries the 97-bit return-path bus across the die in two flop stages.
Software reaches it over APB. The chip places four copies, one per sub-band
path.

![Final layout of release 7.1, each unit in its own colour](runs/peq_eco_final.png)

Release 7.1 holds three sign-off levels:

- `peq_eco`, release 7.1 of `peq_top` for the 12-bit chip: release 7.0 with
  `STATUS.FB_HIGH` and `ID` version 3, made in metal from 15 of its spare
  cells. Its views are in `views/peq_eco/`, and a 12-bit chip takes these.
- `peq`, release 7.0 of `peq_top`, the base of that change, unchanged, with
  its views in `views/`.
- `peq14`, release 6.0 of `peq14_top` for a chip with 14-bit feedback,
  unchanged, with its views in `views/peq14_top*`.

All three are signed off, each with its final DEF and GDS rebuilt byte for
byte by the release runs. `make signoff` signs off `peq` and `peq_eco`, and
`make DESIGN=peq14 signoff` signs off `peq14`. The
[interface](doc/interface.rst) gives what software sees, the
[specification](doc/spec.rst) how the block is built, the
[integration notes](doc/integration.rst) how a chip places it and what a chip
that carries 7.0 changes to take 7.1, and the
[release notes](doc/release_notes.rst) every release with its commits and
runs. The records of the runs are in [runs/](runs/README.rst).

## Targets and results

### peq_eco and peq, releases 7.1 and 7.0

Figures are from sign-off run 36, the clean-checkout `make signoff
SIGNOFF_ARGS=--record` of the design commit aa8eaf7, from the project's checks
in that command, or from the bench runs that sign-off makes. The limits of
both levels are `peq`'s. The specification's core clock is 6.94 ns, and both
sign off the 614.4 MS/s grade at 6.51 ns, which covers it (specification,
Speed grade).

| Target | Specification | 7.1 (`peq_eco`) | 7.0 (`peq`) |
|---|---|---|---|
| Die | at most 1,530,000 um2, 3:2 | 1513.92 x 1009.26 um, 1,527,939 um2 | the same |
| Metal-only change | no cell added, removed, resized or moved; base layers and every layer from Via4 up held | 0, 0, 0, 0; frozen 14 of 14, 49 nets rerouted, Metal1 to Metal4 and Via1 to Via3 changed | base |
| Abstract | 5.0's size, pins and obstructions | equal but for the antenna figures | the same |
| Port loading | 0.010 pF a signal pin, 0.025 pF a clock pin, a cell within 35 um | 0.0082 pF, `clk` 0.0204, `pclk` 0.0205 pF; 26.9 um | the same |
| Utilization | 53%, within 0.5 points | 53.3% | 53.3% |
| Cell area | at most 505,000 um2 | 502,612 um2 | 502,612 um2 |
| Power, workload at typical | at most 46.9 mW at 6.51 ns | 46.08 mW | 46.07 mW |
| Setup at slow, func and shift | slack >= 0 | +0.384, +0.447 ns | +0.384, +0.746 ns |
| Hold at fast | slack >= 0 | +0.056 ns | +0.056 ns |
| Port budgets, APB clock | 2.8 to 10 ns; 40 MHz | met | met |
| Clock tree | mean at most 1.4 ns, skew at most 0.25 ns, SRAM advance 0.50 to 0.60 ns | 1.272 ns, 0.159 ns, 0.571 to 0.577 ns | 1.271 ns, 0.159 ns, 0.570 to 0.577 ns |
| Filter, pass-through, LMS | 4 a clock, at most 8 and equal on every phase, exactly 2, 256 a tap | 4, 5, 2, 256 | 4, 5, 2, 256 |
| Filter fanout | at most 20 loads | 19 | 19 |
| Static IR drop | 3% per rail | 0.090% VDD, 0.031% VSS | 0.090% VDD, 0.031% VSS |
| Size | about 32,000 placed cells | 32,548, 15 spares in use | 32,548, 669 spares |
| DRC, LVS, antennas | clean | 0 markers (862 rules), 10 of 10, 0 | 0 markers (862 rules), 10 of 10, 0 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%, 100%; 29 of 30, 18 of 20 | 100%, 100%; 29 of 30, 19 of 20 |
| Planted faults | caught | 13 of 13 | 13 of 13 |
| Spare reach | every register within 95 um of a spare flop and gate group | 88.6 and 88.8 um on the 654 spares left | 88.6 and 89.2 um |
| Views | committed and rebuilt | 8 of 8 in `views/peq_eco/` | 7 of 7 in `views/` |
| Final DEF | rebuilt byte for byte | 0f71ce4b358b58f38a83d64b9dcca180 | 0fe38aa929fe67ca698dca3cc6658bdb |

### peq14, release 6.0

Figures are from sign-off run 28, the clean-checkout `make DESIGN=peq14
signoff` of commit 3460de3; release run 38 rebuilt its final DEF and GDS
byte for byte. Its limits are its own.

| Target | Specification | Measured |
|---|---|---|
| Die | at most 1,656,500 um2 | 1576.32 x 1050.84 um, 1,656,460 um2 |
| Cell area | at most 527,900 um2 | 521,467 um2 |
| Power, workload at typical | at most 50.0 mW at 6.51 ns | 47.39 mW |
| Setup at slow, func and shift; hold at fast | slack >= 0 | +0.383, +0.383; +0.055 ns |
| Port loading | 0.010 pF a signal pin, 0.025 pF a clock pin | 0.0097 pF, `clk` 0.0206, `pclk` 0.0208 pF |
| Clock tree | mean at most 1.4 ns, skew at most 0.25 ns, SRAM advance 0.50 to 0.60 ns | 1.295, 0.121, 0.535 to 0.541 ns |
| Filter, pass-through, LMS; fanout | as `peq` | 4, 5, 2, 256; 18 |
| Static IR drop | 3% per rail | 0.048% VDD, 0.082% VSS |
| Size | about 33,500 placed cells | 33,671, 728 spares |
| DRC, LVS, antennas | clean | 0 markers, 11 of 11, 0 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%, 100%; 29 of 30, 19 of 20 |
| Final DEF | rebuilt byte for byte | 26148d4ab36f9f563356c1e63784f00f |

## Status

Closed: each of the three levels gives SIGNOFF PASS under the release bars
from a clean checkout of the release commit 77bfc5a, at every target of its
specification and its three locked goals, with every project check passing
and `signoff/pending` empty (sign-off runs 37 and 38). Release 7.1
is made on spare cells alone, with every base layer of 7.0 unchanged. The
release 5.0 benches pass on the 12-bit configuration of `rtl/`, which stays
7.0's.

Open, and written down in the records:

- Release 7.1 changes Metal4 and Via3 as well as Metal1 to Metal3 and Via1
  and Via2, although no new wire lies on them: nets that lose a pin are
  routed again whole. Keeping their old wiring (flow run 71) failed in the
  router (record "Release 7.1").
- The new `ID` read path is the worst of `shift` at slow, +0.447 ns in
  sign-off against 7.0's +0.746 ns.
- Clock leaves wider than 130 um: 9 in `peq` (widest 211.5 um), 18 in
  `peq14`, none split. The clock leaf and reset net of the FB_HIGH flop now
  hold 8 loads, the fanout limit.
- The cell area of `peq` leaves 2,388 um2 under its goal.
- The 35 um reach of a pin cell is the project's own figure.
- The IR figure holds every TopMetal1 strap at an ideal supply; density
  rules were not run and the block has no metal fill; the SRAMs are black
  boxes to DRC and LVS; the memory's fast model is at -55 C; the Liberty
  models hold no derate (integration notes, Known limits).
- Two mutant survivors that no bench can reach ([runs/bench.rst](runs/bench.rst)),
  and in `peq_eco`, whose patched sources draw other mutants, a third:
  `u_sequencer.load_request_previous` without its reset. The flop samples
  `load_request`, which is 0 during a core reset, on every `clk` edge of the
  reset, so it holds 0 when any reset of the interface's minimum length ends.
  The bench of 7.1 judges FB_HIGH in the older runs only where it knows the
  capture windows, and the fault of a flag reset by `presetn` was not
  planted, since `peq_regs` has no APB reset.
- The netlists, GDS and SPEF are built by `make views` and `make final`, not
  committed, as the specification's deliverables say.

## Using the repository

The project needs the installed `signoff` command and the tools that
[tools/README.rst](tools/README.rst) names. `DESIGN` is `peq` (the default),
`peq_eco` or `peq14`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the benches, mutants and coverage of every level, the release 5.0 benches, the flow through placement with its checks, equivalence, the early sign-off, and the patches of 7.1 applied |
| `make signoff` | rebuilds every stage that changed and signs off `peq` and `peq_eco` with every project check; `make DESIGN=peq14 signoff` does the same for `peq14` |
| `make final`, `make views` | the layout to GDS with its final timing and picture, and the hand-off views |
| `make base` | lays release 7.0 out again and checks its final DEF, the start of the metal-only change |
| `make DESIGN=peq_eco eco-source`, `make DESIGN=peq_eco eco` | applies the patches of `eco/` to a copy, and makes release 7.1 in metal on the base |
| `make DESIGN=peq_eco report-eco-paths` | the worst setup and hold through every used spare, in each mode at both corners |
| `make report-spares`, `make check-clocks`, `make check-views`, `make check-pins` | the spare cells, the clock trees, the views read back as a chip would, and the pins against release 5.0 |

Build outputs go to `build/`, which is never committed, and a stage runs again
when the content of its inputs changes. The folders are `rtl/` (the RTL),
`model/` and `tb/` (the reference model and testbench), `eco/` (the patches
of 7.1), `tests/` (the other benches and the planted faults), `constraints/`,
`flow/` (the flow library and stage scripts), `scripts/` (the project's
checks), `signoff/` (the sign-off configurations and limits), `doc/`,
`views/` (the committed views), `runs/` (the records and pictures) and
`tools/` (everything that names a tool).
