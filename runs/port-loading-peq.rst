Port loading of peq
===================

This record covers release 7.0 of ``peq``, which lays out the 12-bit design again under the
specification's port loading rule. It compares release 5.0 (flow run 59, final DEF
8669934d, rebuilt by ``make base`` of commit c250a04) with flow runs 66 to 69 of this
release, of which run 68 is the layout of the design commit. All come from the same RTL,
netlist, outline and floorplan; the pins, supply straps and obstructions of the abstract are
5.0's. Figures of 5.0 were read from its rebuilt layout with this release's scripts.

Design
------

The design description of ``peq`` now sets the flow's port loading to ``cells_at_pins`` and
four settings that ``peq14`` leaves unset, so that ``make DESIGN=peq14 base`` still gives
release 6.0's final DEF 26148d4a on this tree:

- ``port_cells``, the cell at the pin by port group: ``sg13g2_buf_4`` on the 98 inputs that
  drive wires of up to about 1,000 um into the engines (``tx_in_data``, ``tx_in_valid``,
  ``fb_in_data``, ``scan_in``), ``sg13g2_buf_1`` on the 194 return-path pins, whose stage
  registers stay in their fenced strips, ``sg13g2_buf_2`` on the other 125 and
  ``sg13g2_buf_16`` as each clock root. The specification's table "Port cells of peq" gives
  the same.
- ``port_column_um`` = 12: the placement blockage of the west passage beside each memory row
  starts 12 um further east. The place stage puts the pin cells and keeps the ``clk`` root's
  site first, then blocks every site of the column that they left free, so no other cell
  stands there. Without the column the transmit inputs, ``rst_n`` and ``clk``, whose pins lie
  beside the lower memory row, would find their nearest sites up to about 85 um away.
- ``spare_aim_um`` = 87: see Spare cells below.
- ``memory_advance_trim`` = ``both``: see Clock below.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Outcome
   * - 66
     - port cells and column, spare aim 90 um
     - priced at placement and global route, then routed: ``make report-spares`` failed, a
       register 97.0 um from its nearest spare flop
   * - 67
     - as 66, spare aim 87 um
     - ``make check-clocks`` failed, SRAM advance 0.500 ns at ``u_sram_fb0``
   * - 68
     - as 67, advance trimmed both ways
     - every project check passed; the design commit's layout
   * - 69
     - as 68, clk trunk 0.4 um wide
     - mean insertion 0.008 ns lower, skew 0.025 ns higher, 1,263 um2 more cells; not kept

Price at placement and global route
-----------------------------------

Run 66 stopped at global routing and was read before any detailed routing. The port-group
slacks are read at the clock stage with placement estimates (``make report-port-timing
PORT_TIMING_STAGE=4_1_cts``), setup at slow and hold at fast, in ns:

.. list-table::
   :header-rows: 1

   * - Group
     - 5.0, setup / hold
     - Run 66, setup / hold
   * - ``tx_in``
     - +0.323 / +0.445
     - +0.356 / +0.337
   * - ``fb_in``
     - +1.020 / +0.157
     - +1.949 / +0.071
   * - ``rp_in``
     - +2.006 / +0.047
     - +1.999 / +0.005
   * - APB inputs
     - +9.730 / +0.176
     - +12.122 / +0.136
   * - ``scan_in``
     - +1.254 / +0.067
     - +1.801 / +0.046
   * - ``tx_out``
     - +0.827 / +0.187
     - +0.934 / +0.207
   * - ``rp_out``
     - +1.210 / +0.172
     - +1.795 / +0.119
   * - APB outputs
     - +13.390 / +0.207
     - +13.597 / +0.147
   * - ``scan_out``
     - +1.160 / +0.231
     - +1.138 / +0.169

.. list-table::
   :header-rows: 1

   * - Figure
     - 5.0 (run 59)
     - Run 66
     - Run 68
   * - Utilization after detailed placement
     - 52.5%
     - 52.7%
     - 52.7%
   * - Standard cells at global route (um2)
     - 499,444
     - 502,717
     - 501,532
   * - Register latency at the clock stage, slow (ns)
     - 1.276
     - 1.293
     - 1.220
   * - Setup, hold after global-route repair (ns)
     - +0.383, +0.069
     - +0.445, +0.076
     - +0.447, +0.071
   * - Global-route overflow (``make report-congestion``)
     - 544 tracks on 300 edges
     - 117 tracks on 103 edges
     - 110 tracks on 100 edges
   * - West passage, Metal2 to Metal5 usage
     - 0%, 8%, 1%, 1%
     - 5%, 2%, 9%, 3%
     - 4%, 2%, 11%, 3%

The west passage keeps every track: its capacity is 1,485, 1,823, 1,815 and 2,426 tracks on
Metal2 to Metal5 in every run, since a cell in the column takes no routing track, and no
edge of it overflows. The hold of ``rp_in`` fell to +0.005 ns at the clock stage, which the
flow's port-hold padding at global route raises again (run 66's final layout: +0.059 ns).
The price was judged acceptable there: about 3,300 um2 at global route of the 5,013 um2 left
under the goal, no new overflow and every group's setup within its budget.

Pins
----

Capacitance of each pin in the hand-off Liberty models, in pF, from release 5.0's committed
models and those of run 68 (``make check-pin-loads``, slow / fast):

.. list-table::
   :header-rows: 1

   * - Pins
     - 5.0
     - 7.0 (run 68)
   * - ``tx_in_data``, ``tx_in_valid``
     - 0.023 to 0.314 / 0.024 to 0.247
     - 0.0051 to 0.0061 / 0.0052 to 0.0061
   * - ``fb_in_data``
     - 0.058 to 0.385 / 0.046 to 0.303
     - 0.0050 to 0.0061 / 0.0052 to 0.0060
   * - ``scan_in``
     - 0.004 to 0.124 / 0.004 to 0.099
     - 0.0061 to 0.0082 / 0.0060 to 0.0077
   * - ``rp_in_data``, ``rp_in_valid``
     - 0.022 to 0.057 / 0.018 to 0.045
     - 0.0037 to 0.0065 / 0.0037 to 0.0059
   * - APB inputs (7.0: those that are read)
     - 0.040 to 0.081 / 0.032 to 0.065
     - 0.0052 to 0.0073 / 0.0049 to 0.0067
   * - ``rst_n``, ``presetn``, ``scan_en``, ``test_mode``
     - 0.005 to 0.076 / 0.005 to 0.060
     - 0.0038 to 0.0061 / 0.0039 to 0.0057
   * - ``tx_out_data``, ``tx_out_valid``
     - 0.003 to 0.026 / 0.002 to 0.020
     - 0.0013 to 0.0018 / 0.0010 to 0.0014
   * - ``rp_out_data``, ``rp_out_valid``
     - 0.024 to 0.074 / 0.019 to 0.058
     - 0.0016 to 0.0038 / 0.0013 to 0.0030
   * - APB outputs
     - 0.010 to 0.064 / 0.008 to 0.050
     - 0.0015 to 0.0049 / 0.0012 to 0.0038
   * - ``scan_out``
     - 0.036 to 0.124 / 0.028 to 0.098
     - 0.0039 to 0.0055 / 0.0031 to 0.0043
   * - ``clk``
     - 0.139 / 0.118
     - 0.0184 / 0.0204
   * - ``pclk``
     - 0.036 / 0.034
     - 0.0186 / 0.0205

The ten unread inputs (``paddr[1:0]``, ``pwdata[31:24]``) carry only their pin shapes,
0.0001 pF. Distance from the middle of each pin to the middle of its cell, the largest of
each group, in um (``make report-port-cells``, which fails 5.0 with 752 findings):

.. list-table::
   :header-rows: 1

   * - Group
     - 5.0
     - 7.0 (run 68)
   * - ``tx_in_data``, ``tx_in_valid``
     - 1,399.0, 65.9
     - 16.9, 16.5
   * - ``fb_in_data``
     - 1,515.5
     - 16.9
   * - ``scan_in``, ``scan_out``
     - 699.0, 500.5
     - 22.4, 26.9
   * - ``rp_in_data``, ``rp_out_data``
     - 190.3, 184.0
     - 19.5, 19.5
   * - APB inputs, outputs
     - 355.2, 197.1
     - 24.4, 22.1
   * - ``tx_out_data``
     - 143.3
     - 14.0
   * - ``rst_n``, ``clk``, ``pclk``
     - 53.2, 866.8, 158.3
     - 12.4, 15.9, 13.1

Timing
------

Worst slack of each port group on the final layout with the flow's extraction (``make
report-port-timing``), setup at slow and hold at fast, in ns:

.. list-table::
   :header-rows: 1

   * - Group
     - 5.0, setup / hold
     - Run 68, setup / hold
   * - ``tx_in``
     - +0.716 / +0.310
     - +0.649 / +0.186
   * - ``fb_in``
     - +0.364 / +0.103
     - +1.893 / +0.109
   * - ``rp_in``
     - +1.737 / +0.059
     - +1.614 / +0.102
   * - APB inputs
     - +9.190 / +0.177
     - +12.024 / +0.133
   * - ``scan_in``
     - +0.856 / +0.074
     - +1.755 / +0.112
   * - ``tx_out``
     - +0.895 / +0.158
     - +1.031 / +0.153
   * - ``rp_out``
     - +1.105 / +0.182
     - +1.759 / +0.133
   * - APB outputs
     - +13.191 / +0.203
     - +13.541 / +0.159
   * - ``scan_out``
     - +0.920 / +0.244
     - +1.073 / +0.166

The feedback inputs gain 1.53 ns: each pin's ``sg13g2_buf_4`` drives the wire into the
capture unit, where 5.0's chip driver drove it into an ``sg13g2_buf_1`` near the logic. The
hold of every input group at fast stays positive; the inputs arrive earlier now, and the
flow's hold padding behind the pin cells grew (Area below). The Liberty models against flat
timing (``make check-views``) differ by at most 0.001 ns in every input group at both
corners, against up to -0.290 / +0.216 ns on ``fb_in_data`` in 5.0's.

Area, wire, clock and power
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 5.0 (run 59)
     - Run 68
   * - Standard-cell area (um2, ``make report-added``)
     - 499,802 (and 185 of antenna diodes)
     - 502,612
   * - Pin cells: port inputs, outputs and named inputs (um2)
     - 3,081
     - 3,964
   * - Hold cells: repair, port hold, memory hold (um2)
     - 499, 827, 1,074
     - 1,459, 1,335, 929
   * - Spare cells (um2)
     - 9,130 in 43 groups
     - 9,567 in 47 groups
   * - Clock tree (um2)
     - 10,827
     - 10,369
   * - Wire (um, ``report-wire``)
     - 2,608,090
     - 2,566,519
   * - Port nets (um)
     - 182,331
     - 120,183
   * - Mean clk insertion, skew at slow (``make check-clocks``, ns)
     - 1.319, 0.149
     - 1.271, 0.159
   * - SRAM advance at slow (ns)
     - 0.556 to 0.564
     - 0.570 to 0.577
   * - Workload power at 6.51 ns, OpenROAD's timer (mW)
     - see the release record
     - 46.136
   * - Workload power at 6.94 ns, OpenROAD's timer (mW)
     - see the release record
     - 43.293

The rule costs 2,810 um2 of the 5,013 um2 that 5.0 left under the 505,000 um2 goal: 883 um2
of stronger pin cells, 1,468 um2 of hold cells at the inputs that now arrive earlier, 437 um2
of spares for the nearer aim, and the rest in repair. The wire falls by 41,571 um, 62,148 um
of it on the port nets, and the antenna diodes that 5.0's long port wires needed are gone.
The block's own cells now switch about 17.0 pF of input wire on ``tx_in_data`` and
``fb_in_data`` that the chip's drivers switched (2.9 pF on the return path, 2.2 pF on the APB
inputs, at nominal extraction), which is 1.05 mW at the workload's toggle rates.

Clock
-----

The ``clk`` root, an ``sg13g2_buf_16``, stands 15.9 um from its pin in the opened column and
drives the trunk to the tree's first buffers and the memory branch, with the tree builder's
doubled spacing on Metal2 to Metal5: in run 68 1,181 um of wire and 0.23 pF, whose far
ends rise 0.220 to 0.229 ns after the pin at slow, 0.08 ns after the root's output (in run
66, 1,744 um, 0.31 pF and 0.261 to 0.268 ns). Run
69 routed the trunk 0.4 um wide instead of 0.2 um: the mean insertion fell by 0.008 ns, the
skew rose by 0.025 ns and the clock stage added 1,263 um2 of cells, so the width was not
kept. The mean insertion of the final layouts is 1.271 ns in run 68 against the 1.4 ns limit.

The tree's own delay moves with each placement, and in run 67 it came out 0.073 ns shorter
than in run 66, so the SRAM advance at the clock stage was 0.506 ns and the final layout read
0.500 ns at ``u_sram_fb0``, on the band's edge. The clock stage trimmed the advance only down,
by weaker branch buffers. With ``memory_advance_trim`` = ``both`` it also tries a stronger
port buffer, stronger leaf buffers or both, and keeps the one nearest the 0.55 ns aim: run 68
raised the port buffer to ``sg13g2_buf_16`` (0.506 to 0.557 ns at the clock stage).

Spare cells
-----------

With the 90 um aim, run 66 left ``u_fir.phases[1].u_phase.u_tree.cut_rows[32]`` 97.0 um from
its nearest spare flop: legalization moved the flop of group 0, 16.8 um wide, 11.3 um west of
its place in a dense part of the filter band, and the register 6.4 um south, against the 5 um
that the aim leaves. An aim of 87 um leaves 8 um, and takes 47 groups instead of 44 (437 um2
more than 5.0's 43). Run 68 keeps every register within 88.6 um of a spare flop and 89.2 um
of a gate group.

Not covered
-----------

The distance rule of 35 um is the project's figure for "at the pin", and no sign-off limit
holds a port cell at its pin, so ``make report-port-cells`` does. The column is 12 um wide
because the ``clk`` root is 12 um wide; it was not varied.
