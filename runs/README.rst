Runs
====

Each row is a run that decided something. Setup and TNS are at the slow
corner in functional mode, hold is the worst over corners and modes, and the
area is the standard-cell area. Figures marked "flow" are the flow's own
reading. Up to run 9 the flow timed under the layout tool's sign-off aim and
read 0.25 to 0.85 ns more pessimistic on setup than sign-off. From run 10 it
reads plain timing at the ECO and after, and lies within 76 ps of sign-off
(record "Flow and sign-off timing"). From run 12 every stage reads plain
timing (record "Release 1.1 area and power recovery"). Records of the runs are the other pages in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial, TAPS 8
     - detailed placement
     - +0.198 (flow)
     - 0
     - -0.569 (before the tree)
     - not routed
     - not run
     - 500,110
     - placement-memory-read, trial-size
   * - 1, TAPS 8
     - global route
     - -23.260 (flow)
     - -2,719.45
     - -3.104
     - 6,123 gcell edges
     - not run
     - not recorded
     - sandwich-congestion
   * - 2, TAPS 7
     - global route (trial)
     - -13.25 (flow)
     - not recorded
     - not recorded
     - 15% of the die
     - not run
     - not recorded
     - sandwich-congestion
   * - 3
     - global route (trial)
     - -3.83 (flow)
     - -65.3
     - not recorded
     - 9% of the die
     - not run
     - not recorded
     - sandwich-congestion
   * - 4
     - global route
     - -3.495 (flow)
     - -121.57
     - -0.829
     - 3% of the die
     - not run
     - not recorded
     - sandwich-congestion
   * - 5
     - global route (trial)
     - -2.75 (flow)
     - not recorded
     - not recorded
     - 14% of the die
     - not run
     - not recorded
     - sandwich-congestion
   * - 6
     - global route
     - +0.177 (flow)
     - 0
     - +0.094
     - 1,447 edges over the adjusted capacity, 0 over the raw one
     - not run
     - not recorded
     - sandwich-congestion
   * - 7
     - GDS
     - +0.004 (flow)
     - 0
     - +0.027
     - 0
     - 0 router violations
     - not recorded
     - first-route
   * - 8
     - GDS
     - +0.051 (flow)
     - 0
     - +0.025
     - 0
     - 0 router violations
     - 518,174
     - first-route
   * - Sign-off 1, on run 8
     - whole sign-off
     - +0.301
     - 0
     - +0.067
     - 0
     - 0 markers
     - 518,174
     - signoff
   * - 9
     - GDS
     - -0.017 (flow)
     - -0.02 (flow)
     - +0.017 (flow)
     - 0
     - 0 router violations
     - 520,693
     - first-route
   * - Sign-off 2, on run 9
     - whole sign-off
     - +0.844
     - 0
     - +0.063
     - 0
     - 0 markers
     - 520,693
     - signoff
   * - Sign-off 3, clean checkout
     - whole sign-off, recorded
     - +0.844
     - 0
     - +0.063
     - 0
     - 0 markers
     - 520,693
     - signoff

   * - 10
     - GDS
     - +0.868 (flow)
     - 0
     - +0.065 (flow)
     - 0
     - 0 router violations
     - 510,073
     - clock-tree, timing-correlation
   * - 11, rerun of 10 at commit 9f1a754
     - GDS
     - +0.868 (flow)
     - 0
     - +0.065 (flow)
     - 0
     - 0 router violations
     - 510,073
     - worst-paths, exceptions
   * - Sign-off 4, on run 11
     - whole sign-off
     - +0.863
     - 0
     - +0.059
     - 0
     - 0 markers
     - 510,070
     - signoff

   * - Sign-off 5, clean checkout of bcffded
     - whole sign-off, recorded
     - +0.863
     - 0
     - +0.059
     - 0
     - 0 markers
     - 510,073
     - signoff

   * - Sign-off 6, clean checkout of 9b574a4, release 1.0
     - whole sign-off under the release bars
     - +0.863
     - 0
     - +0.059
     - 0
     - 0 markers (main rules)
     - 510,073
     - signoff

   * - 12, plain timing in every stage, wire values alone
     - GDS
     - +0.152 (flow)
     - 0
     - +0.041 (flow)
     - 0
     - 0 router violations
     - 462,610
     - release-1.1
   * - 13, estimates from the extraction rules
     - GDS
     - +0.679 (flow)
     - 0
     - +0.036 (flow)
     - 0
     - 0 router violations
     - 461,213
     - release-1.1
   * - 14, reset trees, port margin 50 ps, decaps, commit 1a7cd7a
     - GDS
     - +0.202 (flow)
     - 0
     - +0.051 (flow)
     - 0
     - 0 router violations
     - 460,729
     - release-1.1, filter-placement
   * - 15, density 0.75, commit 42d9597
     - GDS
     - +0.124 (flow)
     - 0
     - +0.051 (flow)
     - 0
     - 0 router violations
     - 458,546
     - release-1.1
   * - Sign-off 7, clean checkout of 42d9597
     - whole sign-off, recorded
     - +0.228
     - 0
     - +0.031
     - 0
     - 0 markers
     - 458,546
     - signoff, release-1.1
   * - 16, port margin 70 ps, commit 66ceaab
     - GDS
     - +0.166 (flow)
     - 0
     - +0.070 (flow)
     - 0
     - 0 router violations
     - 459,446
     - release-1.1
   * - Sign-off 8, clean checkout of 66ceaab, release 1.1
     - whole sign-off, recorded
     - +0.272
     - 0
     - +0.048
     - 0
     - 0 markers
     - 459,446
     - signoff, release-1.1
   * - Sign-off 9, clean checkout of 5a6b8cd, release 1.1
     - whole sign-off under the release bars
     - +0.272
     - 0
     - +0.048
     - 0
     - 0 markers (main rules)
     - 459,446
     - signoff
   * - 17, TAPS 8 with the 1.1 flow (trial)
     - GDS
     - +0.215 (flow)
     - 0
     - +0.061 (flow)
     - 0
     - 0 router violations
     - 487,199
     - trial-size, release-2.0
   * - 18, channel held, commit 8948eb8
     - GDS
     - +0.219 (flow)
     - 0
     - +0.070 (flow)
     - 0
     - 0 router violations
     - 486,399
     - release-2.0
   * - 19, memory branch trimmed, commit 81a5bd0
     - GDS
     - +0.212 (flow)
     - 0
     - +0.061 (flow)
     - 0
     - 0 router violations
     - 486,003
     - release-2.0
   * - Sign-off 10, clean checkout of 81a5bd0
     - whole sign-off, recorded
     - +0.300
     - 0
     - +0.061
     - 0
     - 0 markers
     - 486,003
     - signoff, release-2.0
   * - 20, clock root moved, commit 82cc6c5
     - GDS
     - +0.132 (flow)
     - 0
     - +0.068 (flow)
     - 0
     - 0 router violations
     - 485,615
     - release-2.0
   * - Sign-off 11, clean checkout of 82cc6c5, release 2.0
     - whole sign-off, recorded
     - +0.211
     - 0
     - +0.067
     - 0
     - 0 markers
     - 485,615
     - signoff, release-2.0
   * - Sign-off 12, clean checkout of d85e08e, release 2.0
     - whole sign-off under the release bars
     - +0.211
     - 0
     - +0.067
     - 0
     - 0 markers (main rules)
     - 485,615
     - signoff
   * - 21, 40 spare groups
     - GDS
     - +0.270 (flow)
     - 0
     - +0.071 (flow)
     - not recorded
     - 0 router violations
     - 495,870
     - release-2.1
   * - 22, spare groups join fences, commit 76cabf0
     - GDS
     - +0.131 (flow), +0.230 (sign-off, partial)
     - 0
     - +0.070 (flow)
     - not recorded
     - 0 router violations
     - 495,340
     - release-2.1
   * - 23, spare gates on built branches (trial)
     - GDS
     - +0.070 (flow), +0.159 (sign-off, partial)
     - 0
     - +0.070 (flow)
     - not recorded
     - 0 router violations
     - 496,209
     - release-2.1
   * - 24, the same, reach to a branch's pins, commit 349ad61
     - GDS
     - +0.333 (flow), +0.401 (sign-off, partial)
     - 0
     - +0.072 (flow)
     - not recorded
     - 0 router violations
     - 497,715
     - release-2.1
   * - 25, spare gates on ungated branches (trial)
     - GDS
     - +0.106 (flow)
     - 0
     - +0.070 (flow)
     - not recorded
     - 0 router violations
     - 495,651
     - release-2.1
   * - 26, run 22 with recovery to 0.5 ns (trial)
     - GDS
     - +0.224 (flow), +0.305 (sign-off, partial)
     - 0
     - +0.070 (flow)
     - not recorded
     - 0 router violations
     - 495,571
     - release-2.1
   * - 27, run 26 with the row rule (trial)
     - GDS
     - +0.499 (flow), +0.566 (sign-off, partial)
     - 0
     - +0.084 (flow)
     - not recorded
     - 0 router violations
     - 497,938
     - release-2.1
   * - 28, row rule with size-up, commit 8fa5f21
     - GDS
     - +0.248 (flow), +0.326 (sign-off, partial)
     - 0
     - +0.071 (flow)
     - not recorded
     - 0 router violations
     - 496,238
     - release-2.1
   * - Sign-off 13, clean checkout of 8fa5f21
     - whole sign-off, recorded
     - +0.326
     - 0
     - +0.069
     - 0
     - not read
     - 496,238
     - release-2.1, failed constrained
   * - 29, spare flops off the chains (trial)
     - GDS
     - +0.031 (flow), +0.126 (sign-off, partial)
     - 0
     - +0.059 (flow)
     - not recorded
     - 0 router violations
     - 498,247
     - release-2.1, 44.22 mW
   * - 30, spare clocks tied (trial)
     - GDS
     - +0.257 (flow), +0.323 (sign-off, partial)
     - 0
     - +0.070 (flow)
     - not recorded
     - 0 router violations
     - 497,860
     - release-2.1, clock slew
   * - 31, leaf moves with tree buffers (trial)
     - GDS
     - +0.200 (flow)
     - 0
     - +0.071 (flow)
     - not recorded
     - 0 router violations
     - 493,676
     - release-2.1, loops
   * - 32, leaf moves to any branch (trial)
     - GDS
     - +0.264 (flow), +0.335 (sign-off, partial)
     - 0
     - +0.045 (flow)
     - not recorded
     - 0 router violations
     - 496,191
     - release-2.1, port skew
   * - 33, leaf moves with gates, commit 7d91534
     - GDS
     - +0.156 (flow), +0.174 (sign-off, partial)
     - 0
     - +0.024 (flow)
     - not recorded
     - 0 router violations
     - 498,105
     - release-2.1, skew
   * - 34, leaf moves between register leaves (trial)
     - GDS
     - +0.361 (flow), +0.454 (sign-off, partial)
     - 0
     - +0.071 (flow)
     - not recorded
     - 0 router violations
     - 496,273
     - release-2.1, clock slew
   * - 35, buffer beside the far registers, commit 3aefab8
     - GDS
     - +0.091 (flow)
     - 0
     - +0.071 (flow)
     - not recorded
     - 0 router violations
     - 496,516
     - release-2.1
   * - Sign-off 14, clean checkout of 3aefab8, release 2.1
     - whole sign-off, recorded
     - +0.172
     - 0
     - +0.072
     - 0
     - 0 markers
     - 496,516
     - signoff, release-2.1
   * - Sign-off 15, clean checkout of 8fef920, release 2.1
     - whole sign-off under the release bars
     - +0.172
     - 0
     - +0.072
     - 0
     - 0 markers (main rules)
     - 496,516
     - signoff

   * - 36, metal-only change, nets routed whole on Metal2 and Metal3 (trial)
     - metal ECO on the rebuilt 2.1 layout
     - -0.288 (flow)
     - -0.29
     - +0.071 (flow)
     - not run
     - 0 router violations
     - 496,516
     - release-2.2
   * - 37, tapped nets kept by the router, Metal2 to Metal5 (trial)
     - metal ECO
     - -0.165 (flow)
     - -0.18
     - +0.069 (flow)
     - not run
     - 0 router violations
     - 496,516
     - release-2.2
   * - 38, taps and leaves under the fanout limit (trial)
     - metal ECO
     - +0.030 (flow)
     - 0
     - +0.069 (flow)
     - not run
     - 0 router violations
     - 496,516
     - release-2.2
   * - 39, phases 2 and 3 buffered to the flag (trial)
     - metal ECO, sign-off layout checks
     - +0.091 (flow), +0.171 (sign-off, partial)
     - 0
     - +0.069 (flow), +0.072 (sign-off)
     - not run
     - 0 markers
     - 496,516
     - release-2.2
   * - 40, branches from held wiring, commit 2b44e81
     - metal ECO
     - +0.091 (flow)
     - 0
     - +0.069 (flow)
     - not run
     - 0 router violations
     - 496,516
     - release-2.2
   * - Sign-off 16, clean checkout of 2b44e81, release 2.2
     - whole sign-off, recorded
     - +0.172
     - 0
     - +0.072
     - 0
     - 0 markers
     - 496,516
     - signoff, release-2.2
   * - Sign-off 17, clean checkout of d5a1a94, release 2.2
     - whole sign-off under the release bars
     - +0.172
     - 0
     - +0.072
     - 0
     - 0 markers (main rules)
     - 496,516
     - signoff
   * - 41, 3.0 RTL, sides split
     - final layout
     - +0.348 (flow)
     - 0
     - +0.056 (flow)
     - all with free tracks
     - 0 router violations
     - 496,131
     - release-3.0
   * - 42, glue cells, tree evened out
     - final layout
     - +0.233 (flow)
     - 0
     - +0.057 (flow)
     - all with free tracks
     - 0 router violations
     - 496,844
     - release-3.0
   * - 43, filter fence, side buffers out
     - final layout
     - +0.288 (flow)
     - 0
     - +0.070 (flow)
     - all with free tracks
     - 0 router violations
     - 497,755
     - release-3.0
   * - 44, glue majority rule
     - final layout
     - +0.309 (flow)
     - 0
     - +0.072 (flow)
     - all with free tracks
     - 0 router violations
     - 501,146
     - release-3.0
   * - 45, leaves at most 150 um
     - final layout
     - +0.320 (flow)
     - 0
     - +0.071 (flow)
     - all with free tracks
     - 0 router violations
     - 498,163
     - release-3.0
   * - 46, SRAM read gates
     - final layout
     - +0.222 (flow)
     - 0
     - +0.071 (flow)
     - all with free tracks
     - 0 router violations
     - 495,832
     - release-3.0
   * - 47, joined tree evened out
     - final layout
     - +0.187 (flow)
     - 0
     - +0.071 (flow)
     - all with free tracks
     - 0 router violations
     - 495,790
     - release-3.0
   * - 48, branch buffers to the passage
     - final layout
     - +0.270 (flow)
     - 0
     - +0.070 (flow)
     - all with free tracks
     - 0 router violations
     - 495,108
     - release-3.0
   * - 49, spares aim at 90 um, design commit a5e0b95
     - final layout
     - +0.272 (flow)
     - 0
     - +0.070 (flow)
     - 1,917 edges over the adjusted capacity, all with free tracks
     - 0 router violations
     - 496,561
     - release-3.0
   * - Sign-off 18, clean checkout of a5e0b95, release 3.0
     - whole sign-off, recorded
     - +0.384
     - 0
     - +0.066
     - 0
     - 0 markers
     - 496,560
     - signoff, release-3.0
   * - Sign-off 19, clean checkout of f72b55e, release 3.0
     - whole sign-off under the release bars
     - +0.384
     - 0
     - +0.066
     - 0
     - 0 markers (main rules)
     - 496,560
     - signoff
   * - 50, 4.0 outline, channel at density 0.6
     - final layout
     - +0.342 (flow)
     - 0
     - +0.061 (flow)
     - 3,377 edges over the adjusted capacity, all with free tracks
     - 0 router violations
     - 499,626
     - release-4.0
   * - 51, channel at 0.57
     - final layout
     - +0.003 (flow)
     - 0
     - +0.073 (flow)
     - 1,653 edges over the adjusted capacity, all with free tracks
     - 0 router violations
     - 496,558
     - release-4.0
   * - 52, as 51 with a 25 um west passage
     - final layout
     - +0.228 (flow)
     - 0
     - +0.054 (flow)
     - 1,291 edges over the adjusted capacity, all with free tracks
     - 0 router violations
     - 502,351
     - release-4.0
   * - 53, as 51, routed ECO floor 0.2 ns
     - final layout
     - +0.265 (flow)
     - 0
     - +0.073 (flow)
     - 1,653 edges over the adjusted capacity, all with free tracks
     - 0 router violations
     - 496,563
     - release-4.0
   * - 54, routed ECO floor 0.3 ns, design commit 9baa3e6
     - final layout
     - +0.352 (flow)
     - 0
     - +0.073 (flow)
     - 1,653 edges over the adjusted capacity, all with free tracks
     - 0 router violations
     - 496,567
     - release-4.0
   * - Sign-off 20, clean checkout of 9baa3e6, release 4.0
     - whole sign-off, recorded
     - +0.443
     - 0
     - +0.068
     - 0
     - 0 markers (862 rules)
     - 496,567
     - signoff, release-4.0
   * - Sign-off 21, clean checkout of 23c82ee, release 4.0
     - whole sign-off under the release bars
     - +0.443
     - 0
     - +0.068
     - 0
     - 0 markers (main rules)
     - 496,567
     - signoff
   * - 55, release 4.0 design and scripts at 6.51 ns
     - final layout
     - +0.337 (flow)
     - 0
     - +0.005 (flow)
     - 665 edges over the adjusted capacity, all with free tracks
     - 0 router violations; sign-off's electrical check failed on three clock
       leaf buffers of 35 to 38 loads
     - 499,628
     - release-5.0
   * - 56 to 58, clock stage trials on 55
     - clock tree
     - 
     - 
     - 
     - not routed
     - not run
     - 
     - release-5.0
   * - 59, no side buffers, 130 um leaves, design commit e479c8c
     - final layout
     - +0.337 (flow)
     - 0
     - +0.070 (flow)
     - 300 edges over the adjusted capacity, all with free tracks
     - 0 router violations
     - 499,987
     - release-5.0
   * - Sign-off 22, clean checkout of e479c8c, release 5.0 at 6.51 ns
     - whole sign-off, recorded
     - +0.403
     - 0
     - +0.061
     - 0
     - 0 markers (862 rules)
     - 499,987
     - signoff, release-5.0
   * - Sign-off 23, clean checkout of c250a04, release 5.0
     - whole sign-off under the release bars
     - +0.403
     - 0
     - +0.061
     - 0
     - 0 markers (main rules)
     - 499,987
     - signoff
   * - 60, peq14 trial, ``east_corridor``
     - global route
     - +0.005 (flow)
     - 0
     - +0.082 (flow)
     - 2,205 tracks
     - not run
     - 506,914 (placement)
     - derivative-floorplan
   * - 61, peq14 trial, ``middle_corridor``
     - global route
     - +0.487 (flow)
     - 0
     - +0.069 (flow)
     - 6,447 tracks
     - not run
     - 506,069 (placement)
     - derivative-floorplan
   * - 62, peq14 trial, ``edge_rows``
     - global route
     - +0.516 (flow)
     - 0
     - +0.067 (flow)
     - 130 tracks
     - not run
     - 502,074 (placement)
     - derivative-floorplan
   * - 63, peq14 first pass, ``edge_rows`` at the fixed outline
     - final layout
     - +0.331 (flow)
     - 0
     - +0.071 (flow)
     - 151 tracks on 105 edges, all with free tracks
     - 0 router violations
     - 516,142
     - first-pass-peq14
   * - Sign-off 24, peq14, working tree with flow run 63
     - whole sign-off, failed faults (a stale patch) and record (no row)
     - +0.433
     - 0
     - +0.067
     - 0
     - 0 markers (862 rules)
     - 516,142
     - first-pass-peq14
   * - Sign-off 25, peq, clean checkout of 8229fae, release 6.0 tree
     - whole sign-off and project checks, SIGNOFF PASS, 31 passed
     - +0.403
     - 0
     - +0.061
     - 0
     - 0 markers (862 rules)
     - 499,987
     - signoff
   * - Sign-off 26, peq14, clean checkout of 8229fae
     - whole sign-off and project checks, SIGNOFF PASS, 30 passed
     - +0.433
     - 0
     - +0.067
     - 0
     - 0 markers (862 rules)
     - 516,142
     - first-pass-peq14
   * - 64, peq14 with the port loading, a buffer ahead of each clock root
     - final layout
     - +0.352 (flow)
     - 0
     - +0.070 (flow)
     - not recorded, all with free tracks
     - 0 router violations
     - 521,030
     - port-loading-peq14
   * - 65, peq14 with the port loading, each clock root at its pin
     - final layout
     - +0.343 (flow)
     - 0
     - +0.068 (flow)
     - 133 tracks on 132 edges, all with free tracks
     - 0 router violations
     - 521,468
     - port-loading-peq14
   * - Sign-off 27, peq14, clean checkout of fc1a694
     - whole sign-off, SIGNOFF PASS, 31 passed; project checks stopped at equivalence (netlist writer)
     - +0.383
     - 0
     - +0.055
     - 0
     - 0 markers (862 rules)
     - 521,468
     - release-6.0
   * - Sign-off 28, peq14, clean checkout of 3460de3
     - whole sign-off and project checks, SIGNOFF PASS, 31 passed
     - +0.383
     - 0
     - +0.055
     - 0
     - 0 markers (862 rules)
     - 521,468
     - release-6.0
   * - Sign-off 29, peq14, clean checkout of cc8ab20, ``--release``
     - whole sign-off and project checks, SIGNOFF PASS, 32 passed, record 19 of 19
     - +0.383
     - 0
     - +0.055
     - 0
     - 0 markers (862 rules)
     - 521,468
     - release-6.0
   * - Sign-off 30, peq, clean checkout of cc8ab20, ``--release``
     - whole sign-off and project checks, SIGNOFF PASS, 32 passed, record 19 of 19
     - +0.403
     - 0
     - +0.061
     - 0
     - 0 markers (862 rules)
     - 499,987
     - signoff
   * - 66, peq with the port loading, spare aim 90 um
     - global route, priced; then final layout
     - +0.355 (flow)
     - 0
     - +0.073 (flow)
     - 117 tracks on 103 edges, all with free tracks
     - 0 router violations
     - 502,748
     - port-loading-peq
   * - 67, as 66 with the spare aim at 87 um
     - final layout
     - +0.354 (flow)
     - 0
     - +0.066 (flow)
     - 110 tracks on 104 edges, all with free tracks
     - 0 router violations
     - 502,797
     - port-loading-peq
   * - 68, as 67 with the memory advance trimmed both ways
     - final layout
     - +0.311 (flow)
     - 0
     - +0.058 (flow)
     - 110 tracks on 100 edges, all with free tracks
     - 0 router violations
     - 502,612
     - port-loading-peq
   * - 69, as 68 with the clk trunk 0.4 um wide
     - final layout
     - +0.344 (flow)
     - 0
     - +0.062 (flow)
     - not counted: the region report does not count the trunk's wider rule
     - 0 router violations
     - 503,875
     - port-loading-peq
   * - Sign-off 31, peq, clean checkout of 55b9303
     - whole sign-off, SIGNOFF PASS, 31 passed; project checks failed on scan-shift-release50 (a name clash in the Makefile)
     - +0.384
     - 0
     - +0.056
     - 0
     - 0 markers (862 rules)
     - 502,612
     - release-7.0
   * - Sign-off 32, peq, clean checkout of 295c163
     - whole sign-off and project checks, SIGNOFF PASS, 31 passed
     - +0.384
     - 0
     - +0.056
     - 0
     - 0 markers (862 rules)
     - 502,612
     - release-7.0
   * - Sign-off 33, peq14, clean checkout of 07e001f, ``--release``
     - whole sign-off and project checks, SIGNOFF PASS, 32 passed, record 19 of 19
     - +0.383
     - 0
     - +0.055
     - 0
     - 0 markers (862 rules)
     - 521,468
     - release-7.0
   * - Sign-off 34, peq, clean checkout of 07e001f, ``--release``
     - whole sign-off and project checks, SIGNOFF PASS, 32 passed, record 19 of 19
     - +0.384
     - 0
     - +0.056
     - 0
     - 0 markers (862 rules)
     - 502,612
     - release-7.0
   * - 70, peq_eco, release 7.1 in metal on the rebuilt 7.0 layout
     - metal-only change, 49 nets routed on Metal2 and Metal3
     - +0.311 (flow)
     - 0
     - +0.057 (flow)
     - only the changed nets routed
     - 0 router violations
     - 502,612
     - release-7.1
   * - 71, as 70 keeping the old wiring of nets that lose a pin (trial)
     - metal-only change, stopped in routing three times
     - not timed
     - not timed
     - not timed
     - only the changed nets routed
     - 18, then 8 pins without access; then 3 minimum-area faults
     - 502,612
     - release-7.1
   * - Sign-off 35, peq_eco, working tree of aa8eaf7
     - whole sign-off and project checks, SIGNOFF FAIL, 30 passed; rebuilt and record failed (views and record rows not yet committed), check-views failed on the order of the PIN statements
     - +0.384
     - 0
     - +0.056
     - 0
     - 0 markers (862 rules)
     - 502,612
     - release-7.1
   * - Sign-off 36, peq and peq_eco, clean checkout of aa8eaf7, ``--record``
     - whole sign-off and project checks of both levels, SIGNOFF PASS, 31 (peq) and 32 (peq_eco) passed
     - +0.384 (both)
     - 0
     - +0.056 (both)
     - 0
     - 0 markers (862 rules)
     - 502,612
     - release-7.1
   * - Sign-off 37, peq and peq_eco, clean checkout of 77bfc5a, ``--release``
     - whole sign-off and project checks of both levels, SIGNOFF PASS, 32 (peq) and 33 (peq_eco) passed, record 19 of 19 each
     - +0.384 (both)
     - 0
     - +0.056 (both)
     - 0
     - 0 markers (862 rules)
     - 502,612
     - release-7.1
   * - Sign-off 38, peq14, clean checkout of 77bfc5a, ``--release``
     - whole sign-off and project checks, SIGNOFF PASS, 32 passed, record 19 of 19
     - +0.383
     - 0
     - +0.055
     - 0
     - 0 markers (862 rules)
     - 521,467
     - release-7.1

In runs 12 to 16 global routing left about 500 gcell edges over its
adjusted capacity, all with free tracks, and none over the real one. Each
routed with 0 violations. Run 20 left 913 such edges and routed with 0
violations too. Runs 36 to 40 route only the nets of the metal-only change,
so they have no global-route overflow of their own. Runs 41 to 49 lay out
the 3.0 RTL, each from synthesis; every one routed with 0 violations and
left 1,600 to 2,800 gcell edges over the adjusted capacity, all with free
tracks. Runs 50 to 54 lay the 3.0 RTL out on the 4.0 outline, each from
synthesis; every one routed with 0 violations. Runs 55 to 59 synthesize the
same RTL for 6.51 ns on the 4.0 floorplan. Runs 60 to 63 lay out the
derivative ``peq14``: three arrangements of its memories to global routing
on the trial netlist, then the chosen one to the final layout. Runs 64 and
65 add the port loading of ``peq14``, and run 65 is its release layout. Runs 66 to 69 lay
``peq`` out again under the port loading rule for release 7.0, and run 68 is the layout of its
design commit. Run 70 is release 7.1, the metal-only change of run 68's layout, and run 71 a
trial of it that was not kept. ``peq_final.png`` is the final
layout of run 68, written by ``make final`` (``peq_final-5.0.png`` that of run 59, release
5.0), and ``congestion-3.0.png``, ``congestion-4.0.png``, ``congestion-5.0.png`` and
``congestion-7.0.png`` are the global-route overflow maps of runs 49, 54, 59 and 68, written
by ``make report-congestion``.
``derivative-edge_rows.png``, ``derivative-east_corridor.png`` and
``derivative-middle_corridor.png`` are the placements of runs 60 to 62 with
their overflow maps beside them, and ``peq14_final.png`` is the final layout
of run 65.
