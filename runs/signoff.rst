Sign-off runs
=============

Sign-off run 1 read the layout of run 8 and took 37 minutes on 8 threads.
Every layout and timing check passed, and three checks failed:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input":
            paddr[0], paddr[1], pwdata[24], pwdata[25], pwdata[26] and 5 more
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 4097 crossings with no [[crossing]] entry
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for peq: run once with --record, and commit it

The unread inputs are the two byte-address bits, which the interface ignores,
and ``pwdata`` above bit 23, where no writable field lies. They are listed
with that reason. The crossings were listed by scheme: the bridge's request,
acknowledge and armed flag as synchronizers, the two reset ports and the
core's running flag as resets, and the held address, write data, read data
and error as data qualified by those synchronizers. With the entries in
place, structure and crossings passed on the same netlist
(``--only structure,crossings``, 7 of 7 and 8 of 8 items).

Sign-off run 2 read the layout of run 9 and took 46 minutes. Every check
passed but record:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  bench        11 of 11 items passed, 29 s
    PASS  crossings    8 of 8 items passed, 68 s
    PASS  placement    3 of 3 items passed, 76 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 129 s
    PASS  antenna      1 of 1 items passed, 130 s
    PASS  macros       7 of 7 items passed, 135 s
    PASS  parasitics   3 of 3 items passed, 192 s
    PASS  electrical   19 of 19 items passed, 193 s
    PASS  corners      12 of 12 items passed, 193 s
    PASS  slack        39 of 39 items passed, 194 s
    PASS  power        4 of 4 items passed, 304 s
    PASS  rtl          7 of 7 items passed, 374 s
    PASS  exceptions   3 of 3 items passed, 400 s
    PASS  clocks       16 of 16 items passed, 400 s
    PASS  constrained  19 of 19 items passed, 400 s
    PASS  sdc          21 of 21 items passed, 401 s
    PASS  routing      6 of 6 items passed, 431 s
    PASS  gatesim      14 of 14 items passed, 466 s
    PASS  ir           2 of 2 items passed, 475 s
    PASS  mutants      2 of 2 items passed, 592 s
    PASS  lvs          10 of 10 items passed, 694 s
    PASS  drc          3 of 3 items passed, 1895 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Setup slack, func slow (ns)
     - +0.301
     - +0.844
   * - Hold slack, fast (ns)
     - +0.067
     - +0.063
   * - Clock latency (ns)
     - 3.72
     - 2.98
   * - Clock skew (ns)
     - 0.324
     - 0.246
   * - Port skew (ns)
     - 0.122
     - 0.099
   * - Clock-pin slew at typical (ps)
     - 61
     - 112.8
   * - Utilization (%)
     - 53.56
     - 52.54
   * - Power (mW)
     - 46.5
     - 46.7
   * - DRC markers
     - 0
     - 0

Density rules were not checked (``[decks] density`` is not set), and the
SRAM macros are black boxes to DRC and LVS. The static IR drop was computed
with ideal supplies on every TopMetal1 pin shape of the block (0.67 mV,
0.056%), so it covers the block's own grid only, and the chip's drop above
the pins adds to it.

Sign-off run 3 was made from a clean checkout of commit 2b3e5d7 (the frozen
RTL and outline) by ``make signoff SIGNOFF_ARGS=--record``. The flow rebuilt
every stage and gave the same final DEF as run 9, and sign-off gave the same
figures as run 2. It wrote ``runs/signoff.csv``:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 28 s
    PASS  bench        11 of 11 items passed, 29 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  antenna      1 of 1 items passed, 88 s
    PASS  crossings    8 of 8 items passed, 104 s
    PASS  macros       7 of 7 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 131 s
    PASS  parasitics   3 of 3 items passed, 149 s
    PASS  electrical   19 of 19 items passed, 150 s
    PASS  slack        39 of 39 items passed, 152 s
    PASS  corners      12 of 12 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  mutants      2 of 2 items passed, 240 s
    PASS  gatesim      14 of 14 items passed, 248 s
    PASS  power        4 of 4 items passed, 299 s
    PASS  constrained  19 of 19 items passed, 321 s
    PASS  clocks       16 of 16 items passed, 324 s
    PASS  exceptions   3 of 3 items passed, 325 s
    PASS  sdc          21 of 21 items passed, 326 s
    PASS  ir           2 of 2 items passed, 426 s
    PASS  rtl          7 of 7 items passed, 452 s
    PASS  routing      6 of 6 items passed, 514 s
    PASS  lvs          10 of 10 items passed, 645 s
    PASS  drc          3 of 3 items passed, 1753 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS peq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks in the same ``make signoff`` all passed: the floorplan
and scan check (77 of 77 items), the filter fanout check, the clock check at
every corner and mode, the scan shift through all 9 chains of the final
netlist (8 of 392 or 393 flops on clk, 78 on pclk, 2,045 bits each, 0 wrong),
the four-state reset run, and equivalence of the final netlist with the RTL.
The command ended with ``signoff: every check passed``.

Sign-off run 4 read the layout of flow run 11, with the shorter clock tree,
plain timing in the judging stages and the resets held in shift. It was run
on the working build, not a clean checkout, and without ``--record``, so only
``record`` failed, because the figures had moved from run 3's:

::

    PASS  drc          3 of 3 items passed, 1469 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       13 of 19 items passed, 0 s
            fail cell_area_um2: 5.1007e+05, recorded as 5.2069e+05 (within 1.04e+04)
            fail excepted_endpoints: 1462, recorded as 6816 (within 0.02)
            fail exceptions: 19, recorded as 22 (within 0.02)
            fail max_delays_ns: 15.41, recorded as 35.41 (within 0.708)
            fail power_mw: 44.053, recorded as 46.672 (within 0.933)
            fail timed_endpoints: 16093, recorded as 18770 (within 375)
    SIGNOFF FAIL peq (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - Setup slack, func slow (ns)
     - +0.844
     - +0.863
   * - Setup slack, shift slow (ns)
     - +2.392
     - +2.260
   * - Hold slack, fast (ns)
     - +0.063
     - +0.059
   * - Recovery slack, slow (ns)
     - +2.168
     - +1.613
   * - Clock latency, slow (ns)
     - 2.98
     - 1.28
   * - Clock skew, slow (ns)
     - 0.246
     - 0.218
   * - Port skew, slow (ns)
     - 0.099
     - 0.095
   * - Clock-pin slew at typical (ps)
     - 112.8
     - 84.6
   * - Placed cells
     - 34,771
     - 34,209
   * - Utilization (%)
     - 52.54
     - 51.85
   * - Power, workload at typical (mW)
     - 46.7
     - 44.1
   * - Clock network power (mW)
     - not recorded
     - 5.4
   * - Timed and excepted endpoints
     - 18,770 and 6,816
     - 16,093 and 1,462
   * - Static IR drop, VDD and VSS
     - 0.056%
     - 0.037% and 0.070%
   * - DRC markers, main and extra rules
     - 0
     - 0

Recovery slack fell from +2.17 to +1.61 ns. The core reset leaves its
synchronizer through a chain of repair buffers, which run 11 built 20 stages
deep to the filter's operand registers (record "Worst paths of the final
layout").

Sign-off run 5 was made from a clean checkout of commit bcffded. A first
``make signoff SIGNOFF_ARGS="--release --record"`` rebuilt every stage, gave
the same final DEF as flow run 11 and views equal to the committed ones, and
passed every project check, but sign-off refused the two options together
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``). ``make signoff SIGNOFF_ARGS=--record`` in the same
checkout then rebuilt nothing and gave:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 25 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  bench        11 of 11 items passed, 28 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 66 s
    PASS  crossings    8 of 8 items passed, 70 s
    PASS  macros       7 of 7 items passed, 82 s
    PASS  electrical   19 of 19 items passed, 97 s
    PASS  parasitics   3 of 3 items passed, 97 s
    PASS  slack        36 of 36 items passed, 102 s
    PASS  corners      12 of 12 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 117 s
    PASS  gatesim      14 of 14 items passed, 186 s
    PASS  mutants      2 of 2 items passed, 195 s
    PASS  clocks       16 of 16 items passed, 244 s
    PASS  constrained  19 of 19 items passed, 244 s
    PASS  exceptions   3 of 3 items passed, 245 s
    PASS  power        4 of 4 items passed, 246 s
    PASS  sdc          21 of 21 items passed, 246 s
    PASS  ir           2 of 2 items passed, 359 s
    PASS  rtl          7 of 7 items passed, 396 s
    PASS  routing      6 of 6 items passed, 401 s
    PASS  lvs          10 of 10 items passed, 592 s
    PASS  drc          3 of 3 items passed, 1623 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS peq: 30 passed; not applicable: frozen, levels, faults, record

Its figures equal run 4's, and it wrote ``runs/signoff.csv``. The project's
checks in the same command all passed: the floorplan and scan check (77 of
77 items), the filter fanout check (19 loads at most on the placed layout,
limit 20), the clock check at every corner and mode, the read-back of the
views, the scan shift through all 9 chains of the final netlist (393 or 392
flops on ``clk``, 78 on ``pclk``, 2,045 bits each, 0 wrong), the four-state
reset run, and equivalence of the final netlist with the RTL. The command
ended with ``signoff: every check passed``. The release run under
``--release`` follows from a clean checkout of the commit that records this
run.

Sign-off run 6 is the release run. It was made from a clean checkout of
commit 9b574a4, the commit that records run 5, by ``make signoff
SIGNOFF_ARGS=--release``. The flow rebuilt every stage and gave the same
final DEF as runs 4 and 5, sign-off applied the release bars, and every
figure matched ``runs/signoff.csv``:

::

    signoff 1.6d: peq (block, ihp-sg13g2); logs in build/signoff/peq
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  bench        11 of 11 items passed, 34 s
    PASS  placement    3 of 3 items passed, 39 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  crossings    8 of 8 items passed, 108 s
    PASS  macros       7 of 7 items passed, 123 s
    PASS  parasitics   3 of 3 items passed, 130 s
    PASS  electrical   19 of 19 items passed, 132 s
    PASS  slack        36 of 36 items passed, 133 s
    PASS  corners      12 of 12 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  mutants      2 of 2 items passed, 194 s
    PASS  gatesim      14 of 14 items passed, 257 s
    PASS  constrained  19 of 19 items passed, 271 s
    PASS  clocks       16 of 16 items passed, 272 s
    PASS  exceptions   3 of 3 items passed, 273 s
    PASS  power        4 of 4 items passed, 274 s
    PASS  sdc          21 of 21 items passed, 274 s
    PASS  ir           2 of 2 items passed, 427 s
    PASS  rtl          7 of 7 items passed, 434 s
    PASS  routing      6 of 6 items passed, 494 s
    PASS  lvs          10 of 10 items passed, 653 s
    PASS  drc          3 of 3 items passed, 715 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS peq: 31 passed; not applicable: frozen, levels, faults

Under ``--release`` sign-off leaves the kit's extra DRC rules out on a design
of over 10,000 cells (``note: the kit's extra rules were not run: this is a
release of over 10,000 cells``). Runs 4 and 5 ran them on the same layout
with 0 markers. The project's checks in the same command all passed, with
the same results as in run 5, and the command ended with ``signoff: every
check passed``.

Release 1.1
-----------

Sign-off run 7 recorded the first layout of release 1.1. It was made from
a clean checkout of commit 42d9597 by ``make signoff SIGNOFF_ARGS=--record`` and took 36 minutes:

::

    signoff 1.6d: peq (block, ihp-sg13g2); logs in build/signoff/peq
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  placement    3 of 3 items passed, 34 s
    PASS  bench        11 of 11 items passed, 35 s
    PASS  antenna      1 of 1 items passed, 68 s
    PASS  crossings    8 of 8 items passed, 72 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  parasitics   3 of 3 items passed, 84 s
    PASS  electrical   19 of 19 items passed, 85 s
    PASS  corners      12 of 12 items passed, 85 s
    PASS  slack        36 of 36 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  macros       7 of 7 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  gatesim      14 of 14 items passed, 212 s
    PASS  exceptions   3 of 3 items passed, 214 s
    PASS  clocks       16 of 16 items passed, 214 s
    PASS  mutants      2 of 2 items passed, 214 s
    PASS  constrained  19 of 19 items passed, 214 s
    PASS  sdc          21 of 21 items passed, 218 s
    PASS  power        4 of 4 items passed, 307 s
    PASS  rtl          7 of 7 items passed, 402 s
    PASS  ir           2 of 2 items passed, 517 s
    PASS  lvs          10 of 10 items passed, 691 s
    PASS  routing      6 of 6 items passed, 1495 s
    PASS  drc          3 of 3 items passed, 1944 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS peq: 30 passed; not applicable: frozen, levels, faults, record

Its figures were cell area 458,546 um2, power 41.60 mW, setup slack
+0.228 ns, hold slack +0.031 ns and routed wire 2.228 m, and both goals of
release 1.1 passed (``goals`` 8 of 8). The routing check took 1,495 s
against 401 s in run 5, because the router's checker now reads the 56,000
decoupling cells, and the drc check with the extra rules took 1,944 s. The
project's checks in the same command all passed, with ``check_pins: PASS``
against release 1.0's abstract, and the command ended with ``signoff: every
check passed``. Its hold slack sat on an input port, 20 ps below the flow's
reading, so the port margin was widened from 50 to 70 ps.

Sign-off run 8 records release 1.1 as released. It was made from a clean
checkout of commit 66ceaab by ``make signoff SIGNOFF_ARGS=--record`` and
took 28 minutes:

::

    signoff 1.6d: peq (block, ihp-sg13g2); logs in build/signoff/peq
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  placement    3 of 3 items passed, 29 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  bench        11 of 11 items passed, 36 s
    PASS  antenna      1 of 1 items passed, 70 s
    PASS  crossings    8 of 8 items passed, 79 s
    PASS  grid         7 of 7 items passed, 87 s
    PASS  parasitics   3 of 3 items passed, 98 s
    PASS  electrical   19 of 19 items passed, 100 s
    PASS  slack        36 of 36 items passed, 102 s
    PASS  corners      12 of 12 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  macros       7 of 7 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 129 s
    PASS  gatesim      14 of 14 items passed, 215 s
    PASS  clocks       16 of 16 items passed, 216 s
    PASS  constrained  19 of 19 items passed, 217 s
    PASS  exceptions   3 of 3 items passed, 217 s
    PASS  sdc          21 of 21 items passed, 219 s
    PASS  mutants      2 of 2 items passed, 257 s
    PASS  power        4 of 4 items passed, 265 s
    PASS  rtl          7 of 7 items passed, 352 s
    PASS  ir           2 of 2 items passed, 428 s
    PASS  lvs          10 of 10 items passed, 561 s
    PASS  routing      6 of 6 items passed, 1120 s
    PASS  drc          3 of 3 items passed, 1506 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS peq: 30 passed; not applicable: frozen, levels, faults, record

``runs/signoff.csv`` holds its figures: cell area 459,446 um2, power
41.68 mW, setup slack +0.272 ns, hold slack +0.048 ns and routed wire
2.228 m. Both goals pass. The project's checks in the same command all
passed: the floorplan and scan check (77 of 77), the filter fanout (19 loads
at most), the clock check at every corner and mode, the read-back of the
views, ``check_pins: PASS``, the scan shift through all 9 chains (0 wrong
bits), the four-state reset run and equivalence of the final netlist with
the RTL. The command ended with ``signoff: every check passed``.

Sign-off run 9 is the release run of 1.1. It was made from a clean checkout
of commit 5a6b8cd, the commit that records run 8, by ``make
signoff SIGNOFF_ARGS=--release`` and took 22 minutes. The flow rebuilt every
stage into the same final DEF as run 8 (MD5 11aa0a46f655c6dfd128c15a98451430),
sign-off applied the release bars, and every figure matched
``runs/signoff.csv``:

::

    signoff 1.6d: peq (block, ihp-sg13g2); logs in build/signoff/peq
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 22 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  bench        11 of 11 items passed, 25 s
    PASS  antenna      1 of 1 items passed, 51 s
    PASS  crossings    8 of 8 items passed, 58 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  parasitics   3 of 3 items passed, 72 s
    PASS  electrical   19 of 19 items passed, 73 s
    PASS  slack        36 of 36 items passed, 74 s
    PASS  corners      12 of 12 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 81 s
    PASS  macros       7 of 7 items passed, 81 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  clocks       16 of 16 items passed, 186 s
    PASS  constrained  19 of 19 items passed, 186 s
    PASS  exceptions   3 of 3 items passed, 187 s
    PASS  sdc          21 of 21 items passed, 188 s
    PASS  gatesim      14 of 14 items passed, 198 s
    PASS  mutants      2 of 2 items passed, 233 s
    PASS  power        4 of 4 items passed, 242 s
    PASS  rtl          7 of 7 items passed, 312 s
    PASS  ir           2 of 2 items passed, 394 s
    PASS  lvs          10 of 10 items passed, 526 s
    PASS  drc          3 of 3 items passed, 646 s
    PASS  routing      6 of 6 items passed, 1160 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS peq: 31 passed; not applicable: frozen, levels, faults

Under ``--release`` sign-off leaves the kit's extra DRC rules out, as in run
6. Run 8 ran them on the same layout with 0 markers. The project's checks in
the same command all passed, ``check_pins: PASS`` among them, and the
command ended with ``signoff: every check passed``. ``make ci`` from a fresh
clone of the same commit with an empty HOME printed ``ci: 4 passed, 0
failed`` in 3 minutes.

Release 2.0
-----------

Sign-off run 10 was a clean-checkout ``make signoff SIGNOFF_ARGS=--record``
of commit 81a5bd0, the first TAPS 8 layout with the trimmed memory branch.
It gave SIGNOFF PASS with 30 checks passed and every project check passing,
with setup +0.300 ns, hold +0.061 ns and 43.38 mW, and took 30 minutes. Its
clock tree read a mean insertion of 1.37 ns and a skew of 0.234 ns, close to
the 1.4 ns and 0.25 ns budgets, so the root of the tree was moved (record
"Release 2.0 at eight taps") and the run was not kept as the release's record.

Sign-off run 11 is the record of release 2.0. It was made from a clean
checkout of commit 82cc6c5 by ``make signoff SIGNOFF_ARGS=--record`` and
took 30 minutes. The flow built the final DEF with MD5
6d6689560bf7c85f23024dee8b958313, that of the working build.

::

    signoff 1.6d: peq (block, ihp-sg13g2); logs in build/signoff/peq
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  bench        11 of 11 items passed, 29 s
    PASS  placement    3 of 3 items passed, 33 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  antenna      1 of 1 items passed, 61 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  crossings    8 of 8 items passed, 78 s
    PASS  parasitics   3 of 3 items passed, 87 s
    PASS  electrical   19 of 19 items passed, 88 s
    PASS  corners      12 of 12 items passed, 90 s
    PASS  slack        36 of 36 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  macros       7 of 7 items passed, 103 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  clocks       16 of 16 items passed, 208 s
    PASS  constrained  19 of 19 items passed, 208 s
    PASS  exceptions   3 of 3 items passed, 209 s
    PASS  sdc          21 of 21 items passed, 210 s
    PASS  gatesim      14 of 14 items passed, 224 s
    PASS  mutants      2 of 2 items passed, 262 s
    PASS  power        4 of 4 items passed, 278 s
    PASS  rtl          7 of 7 items passed, 346 s
    PASS  ir           2 of 2 items passed, 430 s
    PASS  lvs          10 of 10 items passed, 559 s
    PASS  routing      6 of 6 items passed, 1080 s
    PASS  drc          3 of 3 items passed, 1568 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS peq: 30 passed; not applicable: frozen, levels, faults, record

``runs/signoff.csv`` holds its figures: cell area 485,615 um2, power
43.31 mW, setup slack +0.211 ns, hold slack +0.067 ns and routed wire
2.454 m. Both goals pass, cell area
against 500,000 um2 and power against 44.0 mW. The project's checks in the
same command all passed: the floorplan and scan check (77 of 77), the filter
fanout (19 loads at most), the clock check at every corner and mode, the
read-back of the views, ``check_pins: PASS``, the scan shift through all 9
chains (0 wrong bits), the four-state reset run, which read ``ID`` as
0x50450108, and equivalence of the final netlist with the RTL. The command
ended with ``signoff: every check passed``.

Sign-off run 12 is the release run of 2.0. It was made from a clean checkout
of commit d85e08e, the commit that records run 11, by ``make
signoff SIGNOFF_ARGS=--release`` and took 25 minutes. The flow rebuilt every
stage into the same final DEF as run 11 (MD5
6d6689560bf7c85f23024dee8b958313), sign-off applied the release bars, and
every figure matched ``runs/signoff.csv``:

::

    signoff 1.6d: peq (block, ihp-sg13g2); logs in build/signoff/peq
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 31 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  bench        11 of 11 items passed, 36 s
    PASS  antenna      1 of 1 items passed, 74 s
    PASS  crossings    8 of 8 items passed, 82 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  macros       7 of 7 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  parasitics   3 of 3 items passed, 108 s
    PASS  electrical   19 of 19 items passed, 109 s
    PASS  slack        36 of 36 items passed, 110 s
    PASS  corners      12 of 12 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  gatesim      14 of 14 items passed, 242 s
    PASS  constrained  19 of 19 items passed, 243 s
    PASS  clocks       16 of 16 items passed, 243 s
    PASS  exceptions   3 of 3 items passed, 244 s
    PASS  sdc          21 of 21 items passed, 245 s
    PASS  mutants      2 of 2 items passed, 313 s
    PASS  power        4 of 4 items passed, 324 s
    PASS  rtl          7 of 7 items passed, 433 s
    PASS  ir           2 of 2 items passed, 549 s
    PASS  lvs          10 of 10 items passed, 725 s
    PASS  drc          3 of 3 items passed, 858 s
    PASS  routing      6 of 6 items passed, 1264 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS peq: 31 passed; not applicable: frozen, levels, faults

Under ``--release`` sign-off ran the kit's main DRC rules (590), where run 11
ran the main and extra rules (862) on the same layout, both with 0 markers.
The project's checks in the same command all passed, ``check_pins: PASS``
among them, and the command ended with ``signoff: every check passed``.
``make ci`` from a fresh clone of the same commit with an empty HOME printed
``ci: 5 passed, 0 failed`` in 4.6 minutes, while run 12 shared the machine. A
clean checkout of commit 5a6b8cd (release 1.1) rebuilt its final DEF byte
for byte with ``make final`` (MD5 11aa0a46f655c6dfd128c15a98451430).

Sign-off run 13 is the first record run of 2.1. It was made from a clean
checkout of commit 8fa5f21 by ``make signoff SIGNOFF_ARGS=--record``. It
gave ``SIGNOFF FAIL peq (not signed off): 29 passed; failed: constrained``:
the spare flops then sat on the scan chains behind clock gates tied off in
functional mode, and 40 scan inputs after them were untimed in both modes
(record "Release 2.1"). DRC ran 862 rules with 0 markers. The layout was
changed, and the run records nothing.

Sign-off run 14 is the record run of 2.1. It was made from a clean checkout
of commit 3aefab8 by ``make signoff SIGNOFF_ARGS=--record`` and took 41
minutes. The flow rebuilt every stage into the final DEF of flow run 35 (MD5
d039937d754565f3314a2774fa02b8ab), and sign-off gave:

::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  constrained  19 of 19 items passed, 258 s
    PASS  clocks       16 of 16 items passed, 258 s
    PASS  power        4 of 4 items passed, 344 s
    PASS  routing      6 of 6 items passed, 1462 s
    PASS  drc          3 of 3 items passed, 2034 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS peq: 30 passed; not applicable: frozen, levels, faults, record

Setup was +0.172 ns in ``func`` and +0.782 ns in ``shift`` at slow, hold
+0.072 ns at fast, power 43.66 mW and cell area 496,516 um2. The project's
checks in the same command then failed twice, and the command ended with
``signoff: FAIL``. ``check-constraints`` stopped on ``Warning: There are 57
unclocked register/latch pins``, the spare flops' tied clocks, and
``scan-shift`` on ``scan_chains: the chains pass 3376 of 3433 scan flops``,
since the spare flops are off the chains. Both checks now count spare flops
apart, a spare clock only where a tie-low cell drives it, and still fail on
any other unclocked register or any scan flop off the chains. On the same
layout they then passed (57 tied clock pins, 9 chains passing all 3,376
scan flops). ``make check-floorplan``, which the failure had left out, failed
there in the same way on three items (every flop a scan flop, every scan
flop on a chain, ``scan_en`` at every enable, 3,376 of 3,433) and now counts
spare flops apart too, with 77 of 77 items passing. ``check-fanout`` (17
loads at most), ``xcheck`` and ``equivalence`` passed on that layout. The checks that ran in run 14 passed: the clock check at every corner
and mode, the views (clock-to-output within +1.3% and +1.8% of flat timing),
``check_pins: PASS`` and ``report_spares: pass``.

Sign-off run 15 is the release run of 2.1. It was made from a clean checkout
of commit 8fef920, which records run 14 and holds the fixed project checks,
by ``make signoff SIGNOFF_ARGS=--release`` and took 26 minutes. The flow
rebuilt the final DEF of run 14 byte for byte (MD5
d039937d754565f3314a2774fa02b8ab), and sign-off gave ``PASS  record 19 of
19 items passed`` and ``SIGNOFF PASS peq: 31 passed; not applicable: frozen,
levels, faults``. Every project check in the same command passed: 57 tied
spare clock pins and no other finding in check-constraints, 77 of 77
floorplan items, filter fanout within 20, the clock check at every corner
and mode, the views, ``check_pins: PASS``, ``report_spares: pass``, 9 chains
passing all 3,376 scan flops, the four-state reset run and equivalence. The
command ended with ``signoff: every check passed``. ``make ci`` from a fresh
clone of the same commit with an empty HOME printed ``ci: 6 passed, 0
failed`` in 4.7 minutes, while run 15 shared the machine.

Sign-off run 16 is the record run of 2.2. It was made from a clean checkout
of commit 2b44e81 by ``make signoff SIGNOFF_ARGS=--record`` and took 48
minutes. ``make base`` laid out the committed 2.1 netlist again and found
the 2.1 MD5 (d039937d754565f3314a2774fa02b8ab), and the metal-only change
gave the final DEF the MD5 b185f22fa89e1d705d5cd8fc1200ab1b. Sign-off gave
``PASS  frozen  10 of 10 items passed`` (0 cells added, removed, resized or
moved, 70 nets rerouted), ``PASS  faults  13 of 13 items passed`` for the
planted faults in the clip logic, and ``SIGNOFF PASS peq: 32 passed; not
applicable: levels, record``, and it wrote ``runs/signoff.csv``. Every project
check in the same command passed: 56 tied spare clock pins and no other
finding in check-constraints, 77 of 77 floorplan items, filter fanout 19,
the clock check at every corner and mode, the views, ``check_pins: PASS``,
``report_spares: pass`` with the 24 used spares connected as listed, 9 chains
passing all 3,377 scan flops, the four-state reset run and equivalence. The
command ended with ``signoff: every check passed``. ``make ci`` from a fresh
clone of the same commit with an empty HOME printed ``ci: 6 passed, 0
failed`` in 6 minutes, while run 16 shared the machine.

Sign-off run 17 is the release run of 2.2. It was made from a clean checkout
of commit d5a1a94, which records run 16 and holds the release documents, by
``make signoff SIGNOFF_ARGS=--release`` and took 30 minutes. The base matched
the 2.1 MD5 again, the change rebuilt the final DEF of run 16 byte for byte
(MD5 b185f22fa89e1d705d5cd8fc1200ab1b), and sign-off gave ``PASS  frozen  10
of 10 items passed``, ``PASS  record 19 of 19 items passed`` and ``SIGNOFF
PASS peq: 33 passed; not applicable: levels``. Every project check in the same
command passed, among them 77 of 77 floorplan items, ``check_pins: PASS``,
``report_spares: pass`` and 9 chains passing all 3,377 scan flops, and the
command ended with ``signoff: every check passed``. ``make ci`` from a fresh
clone of the same commit with an empty HOME printed ``ci: 6 passed, 0
failed`` in 5 minutes.

Sign-off run 18 is the record run of 3.0. It was made from a clean checkout
of commit a5e0b95 by ``make signoff SIGNOFF_ARGS=--record`` and took 35
minutes. The flow ran from synthesis and gave the final DEF the MD5
1e838eb6602d5a73bde1897a8078660f and the GDS the MD5
be1cb7cae341a62c3b3ee9702d5e4809, both equal to flow run 49's. Sign-off gave
``PASS  faults  13 of 13 items passed`` and ``SIGNOFF PASS peq: 31 passed;
not applicable: frozen, levels, record``, with ``frozen`` not applicable since
the configuration freezes nothing, and it wrote ``runs/signoff.csv``
(setup +0.384 ns, hold +0.066 ns, power 42.732 mW, cell area 496,560 um2).
Every project check in the same command passed: 57 tied spare clock pins and
no other finding in check-constraints, 77 of 77 floorplan items, filter
fanout 18, the clock check judging its budgets at every corner and mode
(skew 0.172 ns and mean insertion 1.295 ns at slow), the views,
``check_pins: PASS``, ``report_spares: pass`` with no used spare and every
register within 94.6 um of a spare flop, 9 chains passing all 3,381 scan
flops, the four-state reset run and equivalence. The command ended with
``signoff: every check passed``. ``make ci`` from a fresh clone of the same
commit with an empty HOME printed ``ci: 6 passed, 0 failed`` in 4.7 minutes,
while run 18 shared the machine.

Sign-off run 19 is the release run of 3.0. It was made from a clean checkout
of commit f72b55e, which records run 18 and holds the release documents, by
``make signoff SIGNOFF_ARGS=--release`` and took 25 minutes. The flow rebuilt
the final DEF and GDS of run 18 byte for byte (MD5
1e838eb6602d5a73bde1897a8078660f and be1cb7cae341a62c3b3ee9702d5e4809), and
sign-off gave ``PASS  record  19 of 19 items passed`` and ``SIGNOFF PASS
peq: 32 passed; not applicable: frozen, levels``. Every project check in the
same command passed, among them the clock check (skew 0.172 ns against
0.25 ns), 77 of 77 floorplan items, ``check_pins: PASS``,
``report_spares: pass`` and 9 chains passing all 3,381 scan flops, and the
command ended with ``signoff: every check passed``. ``make ci`` from a fresh
clone of the same commit with an empty HOME printed ``ci: 6 passed, 0
failed`` in 4 minutes, while run 19 shared the machine.

Sign-off run 20 is the record run of 4.0. It was made from a clean checkout
of commit 9baa3e6 by ``make signoff SIGNOFF_ARGS=--record`` and took 38
minutes. The flow ran from synthesis and gave the final DEF the MD5
777453f8bc70278e4f668c10af468067 and the GDS the MD5
6edeb878e73472bb5d83f231f47c59b0, both equal to flow run 54's. Sign-off gave
``PASS  lock  3 of 3 items passed``, ``PASS  rebuilt  7 of 7 items
passed``, ``PASS  faults  13 of 13 items passed`` and ``SIGNOFF PASS peq: 31
passed; not applicable: frozen, levels, record``, and it wrote
``runs/signoff.csv`` (setup +0.443 ns, hold +0.068 ns, power 43.216 mW, cell
area 496,567 um2, die 1,527,939 um2, wire 2,714,770 um). Every project check
in the same command passed: 57 tied spare clock pins and no other finding in
check-constraints, 77 of 77 floorplan items with utilization 52.91% against
52.50 to 53.50%, filter fanout 18, the clock check judging its budgets at
every corner and mode (skew 0.195 ns and mean insertion 1.347 ns at slow, no
leaf across the lower row), the views with clock-to-output within 2.0% of
flat timing, ``check_pins: PASS`` against the 3.0 abstract,
``report_spares: pass`` with no used spare and every register within 93.0 um
of a spare flop, 9 chains passing all 3,381 scan flops, the four-state reset
run and equivalence. The command ended with ``signoff: every check passed``.

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  slack        36 of 36 items passed, 114 s
    PASS  power        4 of 4 items passed, 288 s
    PASS  ir           2 of 2 items passed, 458 s
    PASS  lvs          10 of 10 items passed, 724 s
    PASS  routing      6 of 6 items passed, 1299 s
    PASS  drc          3 of 3 items passed, 1963 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS peq: 31 passed; not applicable: frozen, levels, record

``make ci`` from fresh clones with an empty HOME printed ``ci: 6 passed, 0
failed`` on commit 9baa3e6 in 4.9 minutes and on commit 23c82ee in 4.5
minutes, each while a sign-off run shared the machine.

Sign-off run 21 is the release run of 4.0. It was made from a clean checkout
of commit 23c82ee, which records run 20 and holds the release documents, by
``make signoff SIGNOFF_ARGS=--release`` and took 28 minutes. The flow rebuilt
the final DEF and GDS of run 20 byte for byte (MD5
777453f8bc70278e4f668c10af468067 and 6edeb878e73472bb5d83f231f47c59b0), and
sign-off gave ``PASS  record  19 of 19 items passed`` and ``SIGNOFF PASS
peq: 32 passed; not applicable: frozen, levels``. Every project check in the
same command passed, among them the clock check (skew 0.195 ns against
0.25 ns), 77 of 77 floorplan items, ``check_pins: PASS``,
``report_spares: pass`` and 9 chains passing all 3,381 scan flops, and the
command ended with ``signoff: every check passed``.

Sign-off run 22 is the record run of 5.0, the first at 6.51 ns. It was made
from a clean checkout of commit e479c8c by ``make signoff
SIGNOFF_ARGS=--record`` and took 39 minutes. The flow ran from synthesis and
gave the final DEF the MD5 8669934d3d16e489df7ca9de6a1a64cf, equal to flow
run 59's, and the GDS the MD5 e67843a46338d96b0dd18c25dadabb42. Sign-off gave
``PASS  lock  3 of 3 items passed``, ``PASS  rebuilt  7 of 7 items
passed``, ``PASS  faults  13 of 13 items passed`` and ``SIGNOFF PASS peq: 31
passed; not applicable: frozen, levels, record``, and it wrote
``runs/signoff.csv`` (period 6.51 ns, setup +0.403 ns, hold +0.061 ns, power
45.785 mW, cell area 499,987 um2, die 1,527,939 um2, wire 2,608,090 um). Every
project check in the same command passed: 59 tied spare clock pins and no
other finding in check-constraints, 77 of 77 floorplan items with utilization
53.14% against 52.50 to 53.50%, filter fanout 18, the clock check judging its
budgets at every corner and mode (skew 0.149 ns and mean insertion 1.319 ns
at slow, no leaf across the lower row), the views with clock-to-output within
1.8% of flat timing, ``check_pins: PASS`` against the 4.0 abstract with the
obstructions equal, ``report_spares: pass`` with no used spare and every
register within 93.0 um of a spare flop and 94.4 um of a gate group, 9 chains
passing all 3,381 scan flops, the four-state reset run and equivalence. The
command ended with ``signoff: every check passed``.

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  slack        36 of 36 items passed, 121 s
    PASS  power        4 of 4 items passed, 385 s
    PASS  ir           2 of 2 items passed, 564 s
    PASS  lvs          10 of 10 items passed, 730 s
    PASS  routing      6 of 6 items passed, 1292 s
    PASS  drc          3 of 3 items passed, 1970 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS peq: 31 passed; not applicable: frozen, levels, record

``make ci`` from a fresh clone of e479c8c with an empty HOME printed ``ci: 6
passed, 0 failed`` in 4.9 minutes, while run 22 shared the machine.
``make ci`` from a fresh clone of c250a04 printed ``ci: 6 passed, 0 failed``
in 5.9 minutes, while run 23 shared the machine.

Sign-off run 23 is the release run of 5.0. It was made from a clean checkout
of commit c250a04, which records run 22 and holds the release documents, by
``make signoff SIGNOFF_ARGS=--release`` and took 29 minutes. The flow rebuilt
the final DEF and GDS of run 22 byte for byte (MD5
8669934d3d16e489df7ca9de6a1a64cf and e67843a46338d96b0dd18c25dadabb42), and
sign-off gave ``PASS  record  19 of 19 items passed`` and ``SIGNOFF PASS
peq: 32 passed; not applicable: frozen, levels``. Every project check in the
same command passed, among them the clock check (skew 0.149 ns against
0.25 ns), 77 of 77 floorplan items, ``check_pins: PASS`` against the 4.0
abstract, ``report_spares: pass`` and 9 chains passing all 3,381 scan
flops, and the command ended with ``signoff: every check passed``.

Sign-off runs 24 to 26 belong to release 6.0. Run 24 is the first sign-off of
the derivative ``peq14`` on the working tree with flow run 63; it failed
faults and record only (record "First pass of peq14"). Run 25 is the
clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of commit 8229fae for
``peq``, in the tree that holds both designs. It rebuilt the 5.0 final DEF
8669934d3d16e489df7ca9de6a1a64cf and gave ``SIGNOFF PASS peq: 31 passed;
not applicable: frozen, levels, record`` with the figures of run 22, every
project check passing (among them ``scan-shift-release50: pass``, the 5.0
scan bench on the final netlist), in 43 minutes. Run 26 is the
clean-checkout ``make DESIGN=peq14 signoff SIGNOFF_ARGS=--record`` of the same
commit. It gave ``SIGNOFF PASS peq14: 30 passed; not applicable: frozen,
rebuilt, levels, record``, every project check passing, in 44 minutes, and
wrote the ``peq14`` rows of ``signoff.csv``. Both ran side by side on the
machine.

``make ci`` from a fresh clone with an empty HOME, which now runs the steps of
both designs and the release 5.0 benches and equivalence, printed ``ci: 13
passed, 0 failed`` in 10.6 minutes on commit 7aa1598 and in 10.5 minutes on
commit f2347af.

Sign-off runs 27 to 30 close release 6.0. Run 27 is the clean-checkout
``make DESIGN=peq14 signoff SIGNOFF_ARGS=--record`` of commit fc1a694, the
first layout of ``peq14`` with a cell at every pin (flow run 65). It gave
``SIGNOFF PASS peq14: 31 passed; not applicable: frozen, levels, record``,
with the committed views rebuilt 7 of 7, and the project's checks passed up
to the equivalence check, whose netlist writer stopped on a held port net:

::

    [ERROR ODB-0374] Attempt to destroy bterm on dont_touch net scan_out[0]

Commit 3460de3 releases the hold in the writer's copy and changes no layout
file. Run 28 is the same on 3460de3, the design commit of ``peq14`` 6.0. It
rebuilt the final DEF 26148d4ab36f9f563356c1e63784f00f and the GDS
d783188a5216cdab9db590d9ec8f1e7e of flow run 65, gave the same verdict with
every project check passing, and wrote the ``peq14`` rows of ``signoff.csv``,
in 39 minutes:

::

    PASS  rebuilt      7 of 7 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       13 of 13 items passed
    SIGNOFF PASS peq14: 31 passed; not applicable: frozen, levels, record
    check_pin_loads: PASS, 437 pins in each of 2 models within their limits, largest pclk in peq14_top_fast.lib at 0.0208 pF
    report_port_cells: PASS, 437 signal ports, 427 cells at their pins within 35 um, largest 31.8 um at scan_out[7]
    check_views: PASS
    signoff: every check passed

``make ci`` from a fresh clone of 3460de3 with an empty HOME printed ``ci:
14 passed, 0 failed`` in 12.2 minutes, with run 28 beside it on the machine.

Runs 29 and 30 are the release runs of release 6.0, the clean-checkout
``make DESIGN=peq14 signoff SIGNOFF_ARGS=--release`` and ``make signoff
SIGNOFF_ARGS=--release`` of the release commit cc8ab20, side by side on the
machine. Both rebuilt their final DEF and GDS byte for byte (``peq14``
26148d4a and d783188a, ``peq`` 8669934d and e67843a4, release 5.0's) and
passed every project check, in 37 and 36 minutes:

::

    PASS  rebuilt      7 of 7 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS peq14: 32 passed; not applicable: frozen, levels
    signoff: every check passed

    PASS  rebuilt      7 of 7 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS peq: 32 passed; not applicable: frozen, levels
    scan-shift-release50: pass
    signoff: every check passed

``make ci`` from a fresh clone of cc8ab20 printed ``ci: 14 passed, 0
failed`` in 20.2 minutes while runs 29 and 30 were using the machine, and in
10.5 minutes on its own. On daed85c, which adds only the records of runs 29
and 30, it printed the same in 12.9 minutes.


Run 31 is the first clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of
``peq`` 7.0, commit 55b9303, the layout of flow run 68 with a cell at every
pin. It rebuilt the final DEF 0fe38aa929fe67ca698dca3cc6658bdb and the GDS
3203f72e0afbc2b6e8014d6a2f69bdeb and gave ``SIGNOFF PASS peq: 31 passed; not
applicable: frozen, levels, record``, with the committed views rebuilt 7 of 7.
Of the project's checks after it, every one passed but the release 5.0 scan
bench:

::

    scan-shift-release50: shifting through every chain of build/netlist-checks/peq/netlists/6_final.v with peq_scan_tb
    scan-shift-release50: FAIL (exit 1, see build/netlist-checks/peq/release50-scan/shift.log)
    c250a04/tb/cells/sg13g2_slgcp_1.v:0: error: cannot read this file

The port-load fault target had named release 5.0's commit ``RELEASE50``, a
name that the release 5.0 benches already give their folder. Commit 295c163
renames it and changes no layout file, and ``make netlist-checks`` then
passed on run 31's checkout. ``make ci`` from a fresh clone of 295c163 with
an empty HOME printed ``ci: 15 passed, 0 failed`` in 12.8 minutes, with run
32 beside it on the machine.

Run 32 is the same on 295c163, the design commit of ``peq`` 7.0. It rebuilt
the same final DEF and GDS, gave the same verdict and figures with every
project check passing, and wrote the ``peq`` rows of ``signoff.csv``, in 40
minutes:

::

    PASS  rebuilt      7 of 7 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       13 of 13 items passed
    SIGNOFF PASS peq: 31 passed; not applicable: frozen, levels, record
    check_views: PASS
    check-views-fault: pass, the read-back failed on rp_out_data[7] moved in release 5.0's abstract
    check_pins: PASS, macro, size and 431 pins (506 rectangles) equal, OBS (6 rectangles) equal
    check_pin_loads: PASS, 429 pins in each of 2 models within their limits, largest pclk in peq_top_fast.lib at 0.0205 pF
    report_port_cells: PASS, 429 signal ports, 419 cells at their pins within 35 um, largest 26.9 um at scan_out[8]
    scan-shift-release50: pass
    signoff: every check passed

Its figures: setup +0.384 ns in ``func`` and +0.746 ns in ``shift`` at slow,
hold +0.056 ns at fast, power 46.07 mW (goal 46.9), cell area 502,612 um2
(goal 505,000) in 32,548 placed cells, IR drop 0.090% on ``VDD`` and 0.031%
on ``VSS``, DRC 0 markers of 862 rules, LVS 10 of 10, 0 antenna violations.
``make base`` and ``make DESIGN=peq14 base`` on a clean checkout of 295c163
rebuilt 0fe38aa929fe67ca698dca3cc6658bdb and
26148d4ab36f9f563356c1e63784f00f.
