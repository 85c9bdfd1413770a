Flow and sign-off timing
========================

This record describes flow runs 9 to 11 and sign-off runs 2 to 4, made
before release 1.0, whose layout is that of flow run 11 (commit 9f1a754).
From flow run 12 every layout stage reads plain timing (record "Release 1.1
area and power recovery"), and later layouts are described in the records of
their releases.

The flow's final timing and sign-off's disagreed by up to 0.86 ns on func
setup at slow (run 9: -0.017 ns in the flow, +0.844 ns in sign-off run 2). Both
read the same final layout, so the worst func path at slow of sign-off run 3
was timed again in the layout tool on run 9's final database, one setting at
a time, with one corner and one mode loaded. The path runs from the
``u_sram_tx0`` macro's read data to its edge register.

.. list-table::
   :header-rows: 1

   * - Reading of ``u_sram_tx0.u_macro`` to ``u_sram_tx0.rdata[40]``
     - Slack (ns)
   * - Sign-off run 3
     - +0.8437
   * - Flow, sign-off aim on, sign-off's parasitics
     - +0.1936
   * - Flow, aim off, sign-off's parasitics
     - +0.8434
   * - Flow, aim off, own extraction as in run 9
     - +0.8001
   * - Flow, aim off, own extraction with the LEF's via resistance
     - +0.8434

Two causes account for the gap.

- The layout tool's sign-off aim, which every stage set, adds a share on late
  data and a crosstalk term that sign-off's timer does not apply. On this
  path the macro's read arc grew from 5.558 to 6.004 ns, the buffer after it
  from 0.255 to 0.294 ns, and the wire into the edge register from 0.011 to
  0.176 ns. Under the aim the worst func path was a clock-gate enable
  (``u_lms.shadow_valid`` to the gate of ``u_capture.u_port_gate``) at
  -0.134 ns, where sign-off's worst func path anywhere has +0.844 ns.
- The kit's wire values for placement estimates set the via resistance to a
  tenth of the technology LEF's (2 against 20 ohm a cut on Via1 to Via4), and
  the extraction took the database's values. Sign-off extracts with the LEF's.
  That cost 43 ps on this path.

The clock paths, CRPR (zero on this path, which parts at the pin), the SRAM
view (the same Liberty file), the derates and the corner scaling of the
parasitics (1.12 and 0.88 on capacitance) agreed. The implementation stages
keep the aim, as a margin for crosstalk that sign-off leaves out. The ECO, the
final timing, the clock check and the views now read plain timing
(``plain_timing`` in the stage), and the extraction restores the LEF's cut
resistance.

On run 9's database, with those two changes and all four scenes in one
session, the flow read:

.. list-table::
   :header-rows: 1

   * - Scene
     - Flow (ns)
     - Sign-off run 3 (ns)
     - Difference (ps)
   * - func slow, setup
     - +0.843
     - +0.844
     - 0.3
   * - func fast, setup
     - +2.509
     - +2.548
     - 39
   * - shift slow, setup
     - +2.327
     - +2.392
     - 65
   * - shift fast, setup
     - +5.163
     - +5.183
     - 20
   * - func fast, hold
     - +0.066
     - +0.063
     - 3.5

Residual differences
--------------------

The shift setup path at slow is the bounded crossing from
``u_apb_bridge.u_apb.hold_addr[4]`` to ``u_lms.tx_index[4]``. It arrives at
4.269 ns in the flow and at 4.205 ns in sign-off. With sign-off's parasitics
the flow reads 4.205 ns too (slack +2.3913 against +2.3916), so the whole
difference is extraction. The layout tool's extractor gives each net of the
path 2 to 5% more capacitance than sign-off's extractor gives from the same
rules file (``_1268_/Y`` 27.2 fF against 26.7 fF, ``_1269_/Y`` 13.5 fF
against 12.9 fF). On long logic paths that makes the flow about 1.5%
pessimistic, and it stays so.

Input-port paths differ by up to 55 ps the other way. On ``rst_n`` to the
core reset synchronizer sign-off counts 27 ps for the port's driving cell,
which the flow shows as zero, and the port delay follows the register whose
clock arrival lies nearest the mean, which the two timers pick 29 ps apart.
These paths have over 0.9 ns of slack.

After the changes
-----------------

Flow run 11 and sign-off run 4 read the same final layout. Their worst func
setup path at slow is the same, the read of ``u_sram_fb1`` into its edge
register, and the two reports agree within 5 ps at every stage. In short,
sign-off's report:

::

    0.0748    0.0748 ^ clk (in)
    0.2077    0.2825 ^ memory_clock_port48943/X (sg13g2_buf_8)
    0.2504    0.5329 ^ memory_clock_channel48942/X (sg13g2_buf_16)
    0.2205    0.7535 ^ memory_clock_u_sram_fb1.u_macro48945/X (sg13g2_buf_8)
    5.5607    6.3146 ^ u_sram_fb1.u_macro/A_DOUT[22] (RM_IHPSG13_1P_256x48_c2_bm_bist)
    0.3121    6.6267 ^ rebuffer52144/X (sg13g2_buf_2)
    0.0410    6.6677 ^ u_sram_fb1.rdata[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)
              8.1502 ^ u_sram_fb1.rdata[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    -0.4096   7.5306   library setup time
              0.8629   slack (MET)

and the flow's (``make report-paths``):

::

    0.065    0.065 ^ clk (in)
    0.220    0.285 ^ memory_clock_port48943/X (sg13g2_buf_8)
    0.251    0.536 ^ memory_clock_channel48942/X (sg13g2_buf_16)
    0.218    0.755 ^ memory_clock_u_sram_fb1.u_macro48945/X (sg13g2_buf_8)
    5.562    6.317 ^ u_sram_fb1.u_macro/A_DOUT[22] (RM_IHPSG13_1P_256x48_c2_bm_bist)
    0.313    6.629 ^ rebuffer52144/X (sg13g2_buf_2)
    0.041    6.670 ^ u_sram_fb1.rdata[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)
             8.157 ^ u_sram_fb1.rdata[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    -0.409   7.538   library setup time
             0.868   slack (MET)

.. list-table::
   :header-rows: 1

   * - Scene
     - Flow run 11 (ns)
     - Sign-off run 4 (ns)
     - Difference (ps)
   * - func slow, setup
     - +0.868
     - +0.863
     - 5
   * - func fast, setup
     - +2.671
     - +2.675
     - 4
   * - shift slow, setup
     - +2.184
     - +2.260
     - 76
   * - shift fast, setup
     - +5.082
     - +5.105
     - 23
   * - fast, hold
     - +0.065
     - +0.059
     - 6

The shift difference is the extraction on the crossing path, as above. The
hold difference is on input ports: sign-off's worst hold path,
``rp_in_data[84]`` into the pass-through, reads +0.059 ns there and +0.075 ns
in the flow, because the two count the port delay from different registers
near the mean clock arrival, whose early arrivals lie 16 ps apart. That is
the one difference where the flow is the more optimistic. Sign-off still
reads +0.059 ns on that path.
