Filter placement in the south band
==================================

This record describes flow run 14 (commit 1a7cd7a), made during the work on
release 1.1, and two placement trials on it that have no run number. Release
3.0 fences the filter in the band (record "Release 3.0"), and later layouts
are described in the records of their releases.

The filter (``u_fir``) is placed in the east half of the south band, between
x 656 and 1401 um (2nd and 98th percentile of its cells), with its centroid at
(1050, 249) um. The band runs from x 10 to 1532 um and from y 11 to 417 um,
and its west third stays empty. The figures below come from the flow at
commit 1a7cd7a, read from ``3_3_detail.odb`` and ``6_final.odb``. A logical
net is followed through the buffers and inverters that layout added, and its
length is the half-perimeter of its end pins or the routed length of all its
pieces.

Cause
-----

The filter's own nets outweigh its external ones by far. Its 10,419 internal
nets have 34,605 pins and 399 mm of half-perimeter wire, so the placer keeps
the filter at the target density of 0.62. At that density its cells cover
about 280,000 um2, which is half of the band's 600,000 um2.

The external nets decide where that half lies. A placer pulls each net about
equally whatever its length, so the count of nets on each side matters.

.. list-table:: External nets of the filter at placement
   :header-rows: 1

   * - Group
     - Nets
     - Pins (in filter)
     - Half-perimeter (mm)
     - Far-end centroid (um)
     - Filter-end centroid (um)
   * - Coefficients from ``u_lms`` (shadow bank)
     - 79
     - 504 (293)
     - 32.9
     - (1142, 548)
     - (1127, 412)
   * - Active bank read back by ``u_regs``
     - 49
     - 553 (474)
     - 19.6
     - (1321, 568)
     - (1308, 435)
   * - Top-level logic shared with ``u_regs``
     - 16
     - 124 (88)
     - 3.0
     - (1327, 543)
     - (1320, 464)
   * - Transmit in, from the input gating on the west edge to F0
     - 41
     - 163 (41)
     - 27.9
     - (306, 490)
     - (699, 396)
   * - Transmit out, to the east edge
     - 41
     - 123 (82)
     - 17.7
     - (1542, 214)
     - (1192, 190)
   * - Scan links to and from other units
     - 51
     - 186 (98)
     - 35.1
     - (1325, 585) and (1326, 153)
     - (1188, 201) and (1243, 157)
   * - Clock, core reset and scan enable
     - 3
     - 7,314 (3,002)
     - 7.2
     - whole core, clock at (1095, 690)
     - clock at (1040, 247)

About 160 nets pull the filter east (transmit out, the register file's read
back and the scan links stitched after the first placement), against 41
transmit inputs that pull it west. The 79 coefficient nets leave the channel
at its east end (x 1142) and pull the filter north, which lifts it into the
east column beside the lower memory row. The transmit inputs are met by the
port registers (F0) alone, which stand at the filter's west edge (x 699).
Note that routed coefficient wires are twice their half-perimeter (67.9 mm
against 32.9 mm) because they pass round the lower memory row.

Tried
-----

Both guides act during global placement only and are taken off before
detailed placement, as the channel fence is.

1. A fence over the whole band (below the lower memory row, clear of the
   pass-through input strip) with 4 sites of padding a side on every filter
   cell, which brings the padded filter to 55% of the band. The filter then
   covered the band from x 71 to 1465 um, centroid (764, 213) um.
2. Padding of 2 sites a side without a fence. The filter covered x 368 to
   1444 um, centroid (917, 246) um.

Results
-------

The sample wires are the tx_in ports up to the F0 registers (41 input buffers
among the added cells in every run) and F0 up to the operand copies. The
coefficient wires are the shadow bank up to the next registers (the filter's
load registers and the read back, 459 register pins). Wire lengths are
routed. Timing is ``6_final.summary`` from ``make final``, total wire the
router's figure in the ECO log, and power and area come from
``signoff run signoff/peq.toml --only power,placement``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow at 1a7cd7a
     - Band fence, padding 4
     - Padding 2
   * - Total routed wire (um)
     - 2,423,215
     - 2,927,421
     - 2,573,360
   * - Global route wire (um)
     - 3,060,084
     - 3,636,127
     - 3,232,390
   * - Filter internal wire (mm)
     - 440
     - 662
     - 562
   * - Sample, ports to F0 (mm, added cells)
     - 50.1, 48
     - 83.4, 53
     - 42.8, 49
   * - Sample, F0 to copies (mm, added cells)
     - 11.3, 2
     - 14.3, 3
     - 14.0, 2
   * - Coefficients (mm, added cells)
     - 108.5, 62
     - 116.0, 125
     - 121.7, 71
   * - Setup WNS, func slow (ns)
     - 0.202
     - 0.293
     - 0.214
   * - Hold WNS, func fast (ns)
     - 0.051
     - 0.051
     - 0.050
   * - Workload power (mW)
     - 42.17
     - 44.1
     - 42.77
   * - Cell area (um2)
     - 460,729
     - 463,984
     - 462,581

Neither guide helped. Spreading the filter adds far more internal wire than it
saves on the 41 transmit inputs, and the workload power rises with it. The
padding alone shortened the port wires by 7.3 mm, but added 122 mm inside the
filter and 13 mm on the coefficients. The
fence also shuts the band to the top-level input gating, which then stands
north of the band and lengthens the port wires. Setup gained 0.09 ns under
the fence, which the flow does not need. The flow keeps its placement.

The next commit packed the whole placement to a density of 0.75, the other
way from these guides, and the power fell to 41.60 mW (record "Release 1.1
area and power recovery"). The filter then spans about x 600 to 1400 um and
the west third of the band stays empty.

Not checked: only the power and placement checks of sign-off were run on the
two trials. Each guide was run once, with the placer's default seed.
