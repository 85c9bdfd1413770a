Derivative floorplan: the arrangement of the memories
=====================================================

The derivative ``peq14`` holds the units of release 5.0 with 14-bit feedback,
so its feedback memories FB0 and FB1 are ``RM_IHPSG13_1P_256x64_c2_bm_bist``
(784.48 x 118.78 um) beside the transmit memories TX0 and TX1, which stay
``RM_IHPSG13_1P_256x48_c2_bm_bist`` (596.48 x 118.78 um). The floorplan
stage sizes its outline from the trial netlist as release 5.0 does: the cells
with scan flops, grown by release 5.0's growth from floorplan to final layout
(448,799 to 499,987 um2, 11.4%), plus the memories, at 53% in a 3:2 die of
whole rows and sites with margins of 3 rows and 21 sites. The outline is not
fixed until the RTL freeze.

::

    Floorplan: cells 465506 um2 (with scan), planned 846660 um2 with 11.4% growth and 328061 um2 of macros
    Floorplan: core 1556.16 x 1028.16 um (272 rows of 3242 sites), die 1576.32 x 1050.84 um, ratio 1.5001
    Floorplan: die 1656460 um2 against the ceiling of 1693000 um2 (within), planned cells 518600 um2 against 546000 um2 (within)

A row of one transmit and one feedback memory is 1,380.96 um wide. With
release 5.0's 40 um between the two memories and the return path east of
them (96 pitches of 0.96 um, 4.8 um clear of the core's east edge, and 7.2 um
of margin), the core leaves room for one halo east of the rows and 20.64 um
for the passage at their west end. Release 5.0's register column, and the
103 APB and scan pins that stood above it, no longer fit beside the sandwich
(design review, row R61).

Candidates
----------

Every candidate keeps two rows of two memories, transmit memory west of
feedback memory, the top row facing its pins south and the bottom row
mirrored, so all pin edges face the engines. The pins keep release 5.0's
order on every edge, with 56 feedback pins on the west edge. You build one
by naming it in ``FLOORPLAN_ARRANGEMENT``, each in its own ``BUILD`` folder::

    make DESIGN=peq14 FLOORPLAN_ARRANGEMENT=edge_rows BUILD=build/edge_rows grt timing picture
    make DESIGN=peq14 FLOORPLAN_ARRANGEMENT=edge_rows BUILD=build/edge_rows report-corridor report-congestion
    make DESIGN=peq14 FLOORPLAN_ARRANGEMENT=edge_rows BUILD=build/edge_rows CLASS_STAGES="3_3_detail 5_1_grt" report-classes
    make DESIGN=peq14 FLOORPLAN_ARRANGEMENT=edge_rows BUILD=build/edge_rows WIRE_STAGE=5_1_grt report-wire

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Memories
     - Register file and bridge
     - Return-path corridor
     - Filter
   * - ``east_corridor``
     - release 5.0's sandwich under a band of 8 rows along the north edge
     - register file in the channel, bridge in the band under the APB
       pins, which are centred on the middle passage
     - east of the memories
     - band south of the sandwich
   * - ``middle_corridor``
     - the same, with the passage between the memories of each row
       widened to 126.56 um
     - register file in the channel, bridge in the band, APB pins over
       the west passage
     - through the middle passage
     - band south of the sandwich, on both sides of the corridor
   * - ``edge_rows``
     - the top row under the band of 8 rows, the bottom row on the core's
       south edge
     - as ``east_corridor``
     - east of the memories
     - with the engines between the rows, unfenced

Results
-------

The three candidates were laid out to global routing on the trial netlist of
the derivative at 8 threads. Release 5.0 stands beside them, laid out by the
same scripts from its own netlist, which reproduce its DEF at every stage
up to global routing. The
overflow is that of ``make report-congestion``, the wire that of ``make
report-wire WIRE_STAGE=5_1_grt`` on the route guides, and the corridor's
capacity that of ``make report-corridor`` on the power grid before
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - 5.0
     - ``east_corridor``
     - ``middle_corridor``
     - ``edge_rows``
   * - Placement, func setup at slow (ns)
     - +0.211
     - +0.231
     - +0.215
     - +0.230
   * - Cell area at placement (um2), utilization
     - 485,220, 52.2%
     - 506,914, 52.2%
     - 506,069, 52.1%
     - 502,074, 51.9%
   * - Global route, setup after repair (ns)
     - +0.383
     - +0.005
     - +0.487
     - +0.516
   * - Overflow tracks, the router's total
     - 544
     - 2,205
     - 6,447
     - 130
   * - Overflow tracks by region
     - corridor 205, register column 163, channel 154
     - channel 1,474, middle passages 490 and 332, corridor 363, west
       passage 145
     - channel 3,071, corridor 1,648, west passage 556, band 180
     - channel 87, corridor 48
   * - Total of the regions
     - 544
     - 3,012
     - 5,671
     - 151
   * - Corridor overflow, Metal2 / Metal4
     - 111 / 94
     - 203 / 160
     - 643 / 593
     - 25 / 23
   * - Corridor capacity north to south, Metal2 + Metal4, against 97 nets
     - 102 + 124 = 226
     - 106 + 128 = 234
     - 104 + 126 = 229
     - 106 + 128 = 234
   * - Capacity west to east in the channel, Metal3 + Metal5
     - 589
     - 621
     - 589
     - 1,245
   * - Wire at global route (um)
     - 2,712,731
     - 2,995,862
     - 2,979,618
     - 2,467,060
   * - of it port, between units, memory
     - 181,288, 374,215, 323,127
     - 404,581, 459,455, 336,297
     - 281,548, 454,968, 331,813
     - 121,898, 284,726, 362,682
   * - Memory read slack at placement and global route (ns)
     - 0.219, 0.440
     - 0.231, 0.512
     - 0.215, 0.496
     - 0.230, 0.516
   * - Estimator accumulate, LMS multiply-accumulate at global route (ns)
     - 0.397, 0.383
     - 0.444, 0.423
     - 0.487, 0.524
     - 0.539, 0.540
   * - Longest way from the clk pin to a register (um)
     - 1,928
     - 2,014
     - 1,869
     - 2,042
   * - Register clock latency, mean and skew at slow, on estimates (ns)
     - 1.276, 0.095
     - 1.215, 0.099
     - 1.227, 0.100
     - 1.222, 0.110

The corridor carries the same 97 nets in every candidate, and its capacity
before placement is the same within a few tracks, so its overflow comes from
what else crosses it. In ``east_corridor`` the congestion gathers where the
channel meets the middle passages, through which the bridge reaches the
register file and the register file and the LMS reach the filter band: the
lower row leaves only 20.64, 40 and 10.40 um of passage, where release 5.0
had 40 um, 40 um and its register column. In ``middle_corridor`` the
passages carry the same nets beside the pass-through, and the channel is cut
in two by the corridor's strips. In ``edge_rows`` no memory row stands
between the engines and the filter, so the coefficient, read-back and
transmit-sample nets stay inside one region, and the placer sets the filter
in the west half, the LMS next to FB0 and the estimator next to TX1 and FB1.

::

    report_congestion: channel           20904     1.084     77      87           0         80      200  vertical at (860.4 651.6)
    report_congestion: total             31610     1.656    105     151           0         91
    [INFO GRT-9011] Tightest area (864.0, 374.4) (892.8, 403.2) um: 107% of what detailed routing can fill; 0.5% of the die is above 100%.

Runs that failed
----------------

The first ``east_corridor`` kept the register file and the bridge together in
the north band, and global routing stopped with GRT-0116 at 9,495 overflow
tracks: 1,072 nets had to pass the top memory row, whose passages hold 494
tracks. With only the bridge in the band and the APB pins over FB0, 518 nets
still met the 494 tracks and it stopped again. With the pins over the middle
passage it routes. A trial that narrowed the west passage to the halo and
widened the middle one to 50.88 um gave 2,986 tracks with 1,867 in the
channel and -1.887 ns of setup after repair, so it was reverted.

``middle_corridor`` first failed at the scan stage (GPL-0301, stage 2 of the
pass-through at 170% of its strip), because the blockage of the upper
passage left the strip only the band's 34 um. Grown east along the band, the
strip and the port buffers settled over FB0, and global routing stopped with
703 nets against 322 tracks. With stage 2 in the passage and the band east of
it blocked, it stopped on the filter's fence, which covered the whole band
and pushed the port buffers north of the lower row (550 nets against 537
tracks). With the corridor and 20 um along the east edge left open to the
port buffers it stopped at 3,104 tracks, the APB pins and the bridge sitting
at the corridor's passage beside stage 2. With them over the west passage it
routes, at 5,671 tracks.

Turning a feedback memory by 90 degrees at the channel's east end was
considered and not laid out. Its pins run along 784.48 um, more than the
channel is tall, so part of them would face the top row or the filter band,
and the column would cut off the ``tx_out`` pins on the east edge.

Choice
------

``edge_rows`` is the arrangement to take to the RTL freeze and is the default
of the settings. It has about a quarter of release 5.0's overflow and a
twentieth of ``east_corridor``'s, the least wire, and the best slack at
global route in every class. Its cost is distance: the engines reach one
pair of memories on the north edge and the other on the south edge, about
500 um from the read registers, and the longest clock run grows to 2,042 um.
The memory class of wire grows by 12% over release 5.0's, while the mean
clock latency on estimates is 1.222 ns against 1.276 ns.

Not run or open
---------------

No candidate was routed in detail, so the routed clock tree, the final
timing, antennas and DRC are unchecked, and every figure above is the flow's
own estimate at placement or global route. The trial netlist is not the
frozen RTL, and the outline and arrangement are fixed only at the freeze.
The power grid connects every supply pin in every candidate, but in
``east_corridor`` and ``edge_rows`` 72 rail ends beside the feedback
memories' halos get no via from a TopMetal1 strap that covers them by 1 to
1.4 um (PDN-0110). Their rails are fed by the next strap, and the passages
or the straps' offset should be set so that no strap edge meets a halo when
the arrangement is fixed. Static IR drop is left to sign-off on the routed
layout. A reading at placement with the default activity, every TopMetal1
strap a source, gave 0.84% on VDD and 0.90% on VSS for ``edge_rows``, and
1.06% and 1.04% for release 5.0 read the same way.

Pictures
--------

The placement of each candidate is in ``derivative-edge_rows.png``,
``derivative-east_corridor.png`` and ``derivative-middle_corridor.png``, and
its overflow at global routing in the files of the same names ending in
``-congestion.png``. They are written by ``make picture`` and ``make
report-congestion`` on the candidate's build.
