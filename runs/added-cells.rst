Cells added by layout
=====================

This record describes the final layouts of release 1.0 (flow run 11,
sign-off run 6) and release 1.1 (flow run 16, commit 66ceaab, sign-off run
8). Later layouts are described in the records of their releases.

``make report-added`` reads the final database and puts every placed cell in
a class. A synthesized cell is a register, a clock gate or logic, and belongs
to the unit that its name begins with (``u_fir``, ``u_lms``), or to ``top``
for the top module's own cells (``_1198_``). A cell that layout added is
known by the name that its step gives it: the repairs' ``load_slew``,
``remap``, ``rebuffer``, ``fanout``, ``hold``, ``max_cap``, ``max_length``
and tie cells, the port buffers (``input``, ``output``), the clock tree (``clkbuf``),
and the flow's own cells, which are the input buffers inserted by name
(``scan_en_input``), the buffers that part a large net at the lower memory
row (``_north``, ``_south``), the memory hold cells and the memory clock
branch. The report stops on a name that fits no class, and on a cell whose
name disagrees with the database's record of whether layout inserted it. An
added cell counts in the unit of most of the synthesized loads behind it, or
else in that of the driver in front of it. The report is written to
``build/flow/reports/added_cells.rpt``, with a class list of every instance
in ``added_cells.tsv``. ``make report-power-split`` joins that list with
sign-off's per-instance power table and writes ``power_split.rpt``.

The figures below are from release 1.0's final layout, built from the design
files of commit af03704, and from the per-instance power table of sign-off
run 6, at the typical corner with the workload's activity. Each report ran
in a few seconds.

Cells by class
--------------

Layout added 10,986 of the 34,209 placed cells (32.1%) and 108,612 um2 of
the 510,073 um2 of cell area (21.3%). The totals equal the placement figures
of sign-off run 6. The repair's 648 tie cells are named after the cell that
they serve, with a number (``u_sram_fb0.u_macro_39619``), so they look like
cells of the memory wrappers by name alone. Without them 10,338 cells were
added.

::

    class          added by       cells  cells%     area um2   area%
    register       synthesis       3218    9.4%     204796.8   40.2%
    clock_gate     synthesis         20    0.1%        616.9    0.1%
    logic          synthesis      19985   58.4%     196047.7   38.4%
    load_slew      repair          2399    7.0%      27395.6    5.4%
    remap          repair          2321    6.8%      22730.8    4.5%
    rebuffer       repair          2317    6.8%      19615.5    3.8%
    fanout         repair           963    2.8%       7673.1    1.5%
    hold           repair           814    2.4%       6874.8    1.3%
    max_cap        repair           471    1.4%       3425.6    0.7%
    max_length     repair            45    0.1%        653.2    0.1%
    tie            repair           648    1.9%       4702.9    0.9%
    input          ports            233    0.7%       2182.7    0.4%
    output         ports            172    0.5%       1261.0    0.2%
    input_named    flow              12    0.0%         87.1    0.0%
    split_tree     flow               9    0.0%         74.4    0.0%
    memory_hold    flow              25    0.1%        366.5    0.1%
    memory_clock   flow               6    0.0%        163.3    0.0%
    clock_tree     clock tree       551    1.6%      11405.3    2.2%
    synthesized                   23223   67.9%     401461.4   78.7%
    added                         10986   32.1%     108611.8   21.3%
    total                         34209             510073.2
    fill                          59602             666305.7
    memories                          4             283399.6

Cells by unit
-------------

::

    unit           synthesized          um2   added          um2   total          um2  added%
    u_fir                10638     168888.0    1823      14776.5   12461     183664.5    8.0%
    u_lms                 5772      90818.0    2390      22426.0    8162     113244.0   19.8%
    u_delay_est           4205      66372.6    2994      28959.6    7199      95332.2   30.4%
    u_capture              209       9262.5     307       3518.1     516      12780.6   27.5%
    u_sequencer             78       1674.7      38        364.7     116       2039.4   17.9%
    u_sram_tx0              74       3300.4     301       2855.9     375       6156.3   46.4%
    u_sram_tx1              74       3300.4     252       2073.9     326       5374.3   38.6%
    u_sram_fb0              73       3318.5     291       2772.4     364       6090.9   45.5%
    u_sram_fb1              74       3311.3     266       2255.3     340       5566.6   40.5%
    u_regs                1061      25799.0     718       7172.3    1779      32971.3   21.8%
    u_apb_bridge           380       9565.5     131        965.3     511      10530.8    9.2%
    u_passthrough          194      12325.2     607       5370.6     801      17695.8   30.3%
    u_core_reset             2        127.0       8         96.2      10        223.2   43.1%
    u_apb_reset              2        127.0       4         43.5       6        170.6   25.5%
    top                    387       3271.4     289       3320.4     676       6591.7   50.4%
    clock                    0          0.0     557      11568.6     557      11568.6  100.0%
    no_load                  0          0.0      10         72.6      10         72.6  100.0%
    total                23223     401461.4   10986     108611.8   34209     510073.2   21.3%

The 10 cells under ``no_load`` are the input buffers of ``paddr[1:0]`` and
``pwdata[31:24]``, whose outputs have no load.

Root nets
---------

Each added cell is traced back through added buffers and inverters to the
first driver that is not one, and the cells are grouped by that driver's
net. A remapped logic cell or a tie cell is a root of its own. Loads are the
input pins of synthesized cells and memories and the output ports behind
the group, and depth is the longest chain of added buffers and inverters from
the root net to a load. The ten largest of the 6,033 root nets:

::

    rank  added       um2  loads depth  root driver                                root net                      classes
       1    590    3951.8   3238    15  port scan_en                               scan_en                       max_cap 374, rebuffer 188, fanout 23, load_slew 2, split_tree 2, input_named 1
       2    520    4009.8   2632    20  _1386_/X                                   _0920_                        load_slew 473, fanout 36, max_length 5, rebuffer 4, split_tree 2
       3    253    4583.2   1441     6  port clk                                   clk                           clock_tree 247, memory_clock 6
       4    103     758.4    550     9  _1654_/L_HI                                _1188_                        max_cap 97, fanout 5, split_tree 1
       5     61    1141.3    398     4  u_lms.datapath_gate.u_cell/GCLK            u_lms._0036_                  clock_tree 61
       6     37     823.7    247     3  u_delay_est.datapath_gate.u_cell/GCLK      u_delay_est._0002_            clock_tree 37
       7     31     803.8    204     3  u_delay_est.compare_gate.u_cell/GCLK       u_delay_est._0001_            clock_tree 31
       8     22     540.7    112     3  u_lms.weight_gate.u_cell/GCLK              u_lms._0033_                  clock_tree 22
       9     18     139.7     43     4  u_delay_est._5416_/Y                       u_delay_est._1332_            rebuffer 14, fanout 4
      10     17     221.4      6    15  port test_mode                             test_mode                     load_slew 16, input_named 1

A root net driven by a filter register carries 10 added cells at most
(``u_fir.operand[140]``, rank 24).

Power
-----

The groups and the units both add up to the table's total of 44.053 mW. The
clock network (5.436 mW), the registers (16.293 mW), the synthesized and
added combinational cells together (11.754 mW) and the SRAMs (10.570 mW)
equal the split that sign-off run 6 reports itself.

::

    group                      cells  internal switching   leakage     total   share
    clock network                577     2.355     3.081    0.0003     5.436   12.3%
      clock_tree                 551     2.235     3.000    0.0003     5.236   11.9%
      clock_gate                  20     0.046     0.004    0.0000     0.050    0.1%
      memory_clock                 6     0.074     0.077    0.0000     0.151    0.3%
    registers                   3218    14.755     1.536    0.0023    16.293   37.0%
    combinational logic        19985     1.592     2.489    0.0025     4.083    9.3%
    added cells                10429     1.607     6.062    0.0017     7.671   17.4%
      load_slew                 2399     0.710     2.662    0.0006     3.372    7.7%
      remap                     2321     0.133     0.201    0.0003     0.334    0.8%
      rebuffer                  2317     0.279     1.953    0.0004     2.232    5.1%
      fanout                     963     0.129     0.622    0.0001     0.750    1.7%
      hold                       814     0.145     0.094    0.0001     0.239    0.5%
      max_cap                    471     0.000     0.000    0.0001     0.000    0.0%
      max_length                  45     0.033     0.076    0.0000     0.109    0.2%
      tie                        648     0.000     0.000    0.0000     0.000    0.0%
      input                      233     0.119     0.161    0.0000     0.280    0.6%
      output                     172     0.056     0.292    0.0000     0.348    0.8%
      input_named                 12     0.000     0.000    0.0000     0.000    0.0%
      split_tree                   9     0.000     0.000    0.0000     0.000    0.0%
      memory_hold                 25     0.004     0.002    0.0000     0.005    0.0%
    SRAM macros                    4    10.526     0.043    0.0006    10.570   24.0%
    fill                       59602     0.000     0.000    0.0000     0.000    0.0%
    total                      93815    30.834    13.212    0.0075    44.053  100.0%

::

    unit                       cells  internal switching   leakage     total   share synthesized     added
    u_fir                      12461     7.646     3.140    0.0023    10.788   24.5%       9.344     1.444
    u_lms                       8162     4.312     3.261    0.0015     7.575   17.2%       5.517     2.058
    clock                        557     2.309     3.077    0.0003     5.387   12.2%       0.000     5.387
    u_sram_fb1                   341     3.462     0.092    0.0002     3.554    8.1%       3.495     0.059
    u_sram_tx1                   327     3.367     0.091    0.0002     3.458    7.8%       3.378     0.080
    u_passthrough                801     2.024     1.074    0.0002     3.098    7.0%       1.930     1.169
    u_sram_fb0                   365     2.560     0.060    0.0002     2.620    5.9%       2.563     0.057
    u_sram_tx0                   376     2.503     0.066    0.0002     2.569    5.8%       2.501     0.067
    u_capture                    516     0.786     0.599    0.0002     1.385    3.1%       0.633     0.752
    u_regs                      1779     0.640     0.715    0.0004     1.355    3.1%       0.524     0.831
    u_delay_est                 7199     0.554     0.551    0.0013     1.107    2.5%       0.428     0.679
    top                          676     0.139     0.424    0.0001     0.563    1.3%       0.147     0.416
    u_apb_bridge                 511     0.397     0.017    0.0001     0.413    0.9%       0.409     0.004
    u_sequencer                  116     0.118     0.046    0.0000     0.164    0.4%       0.108     0.056
    u_core_reset                  10     0.014     0.000    0.0000     0.014    0.0%       0.014     0.000
    u_apb_reset                    6     0.003     0.000    0.0000     0.003    0.0%       0.003     0.000
    no_load                       10     0.000     0.000    0.0000     0.000    0.0%       0.000     0.000
    total                      93815    30.834    13.212    0.0075    44.053  100.0%

Why the cells were added
------------------------

The placement log of 1.0 counts what the Liberty limits asked for before
repair: 115 slew, 282 fanout and 11 capacitance violations and 131 long
wires. Repair answered with 4,734 buffers, because the layout tool's sign-off
aim, under which 1.0 repaired up to global routing, also has repair sharpen
slow edges and cut long nets against crosstalk that sign-off does not count.

.. list-table::
   :header-rows: 1

   * - Class
     - Added by
     - Needed under sign-off's plain timing and limits
   * - ``load_slew``
     - slew and load repair, mostly at placement
     - Few. 473 of them built the 20-deep chain of the core reset net, which
       is static in the workload. Release 1.1 keeps 204.
   * - ``remap``, ``rebuffer``
     - setup repair, against a timing about 0.65 ns more pessimistic than
       sign-off's
     - Only where plain timing fails. Release 1.1 keeps 308 and 1,285.
   * - ``fanout``
     - the Liberty fanout limit of 8
     - Yes. Release 1.1 keeps 841.
   * - ``max_cap``
     - the Liberty capacitance limit, mostly on ``scan_en`` (374) and the
       constant-one net ``_1188_`` (97)
     - Yes. Both nets are static in each mode, so these cells cost area and
       no power. One tie cell a load would cost more area than the 97
       buffers of ``_1188_``.
   * - ``hold``
     - hold repair, 609 of them at global routing against the aim's early
       edges
     - Few. Release 1.1 keeps 54.
   * - ``tie``
     - one tie cell for each constant pin, mostly the SRAMs' test inputs
     - Yes, 648 in both releases.
   * - ``input``, ``output``
     - a buffer on each port
     - Yes, they set the port loads that the Liberty views promise.
   * - clock tree
     - the tree builder
     - Yes, 546 buffers in 1.1.

The nets that carried the most added cells in 1.0 were ``scan_en`` (590
cells, 15 deep), the core reset (520 cells, 20 deep), the constant-one net
(103) and ``test_mode`` (17 cells, 15 deep). The filter's sample and
coefficient nets carried few: no net driven by a filter register had more
than 10. The port paths held 405 port buffers and 814 hold cells in all.

Release 1.1
-----------

The same reports on the final layout of commit 66ceaab (sign-off run 8):

::

    class          added by       cells  cells%     area um2   area%
    register       synthesis       3218   11.0%     204515.5   44.5%
    clock_gate     synthesis         20    0.1%        616.9    0.1%
    logic          synthesis      20718   70.6%     203664.6   44.3%
    load_slew      repair           204    0.7%       2030.3    0.4%
    remap          repair           308    1.1%       3206.0    0.7%
    rebuffer       repair          1285    4.4%       8237.4    1.8%
    fanout         repair           841    2.9%       6147.2    1.3%
    hold           repair            54    0.2%        704.0    0.2%
    max_cap        repair           493    1.7%       3594.3    0.8%
    tie            repair           648    2.2%       4702.9    1.0%
    input          ports            234    0.8%       1709.2    0.4%
    output         ports            181    0.6%       1315.4    0.3%
    input_named    flow              12    0.0%         87.1    0.0%
    split_tree     flow               6    0.0%         59.9    0.0%
    memory_hold    flow              54    0.2%        783.8    0.2%
    port_hold      flow              90    0.3%       1306.4    0.3%
    reset_tree     flow             412    1.4%       6141.7    1.3%
    memory_clock   flow               6    0.0%        163.3    0.0%
    clock_tree     clock tree       546    1.9%      10460.0    2.3%
    synthesized                   23956   81.7%     408797.0   89.0%
    added                          5374   18.3%      50649.0   11.0%
    total                         29330             459446.0

    rank  added       um2  loads depth  root driver                                root net                      classes
       1    567    3763.1   3238    14  port scan_en                               scan_en                       max_cap 370, rebuffer 194, split_tree 2, input_named 1
       2    405    6040.1   2632     5  _1386_/X                                   _0920_                        reset_tree 405
       3    261    4643.0   1441     7  port clk                                   clk                           clock_tree 255, memory_clock 6
       4     95     693.1    548    15  _1654_/L_HI                                _1188_                        max_cap 94, split_tree 1

    group                      cells  internal switching   leakage     total   share
    clock network                572     2.329     2.923    0.0003     5.253   12.6%
    registers                   3218    14.777     3.292    0.0022    18.071   43.4%
    combinational logic        20718     1.654     2.898    0.0026     4.554   10.9%
    added cells                 4822     0.489     2.701    0.0006     3.191    7.7%
    SRAM macros                    4    10.526     0.037    0.0006    10.564   25.3%
    fill                       65498     0.000     0.000    0.0429     0.043    0.1%
    total                      94832    29.776    11.850    0.0493    41.676  100.0%

The ``scan_en`` tree is left to repair. It is held constant by case analysis
in both modes, so it only has to meet the slew and capacitance limits, which
it does. The balanced tree of the reset nets, tried on it, took 7,490 um2
against 4,006 um2.

Failures seen
-------------

Each script was run on bad inputs, and each run failed with exit status 1:

.. list-table::
   :header-rows: 1

   * - Bad input
     - What it printed
   * - Final database with ``u_fir._0693_`` renamed ``u_filter._0693_``
     - ``report_added: FAIL unknown instance prefix: u_filter._0693_ (sg13g2_inv_1)``
   * - Final database with ``rebuffer44746`` renamed ``u_fir._9999_``
     - ``report_added: FAIL u_fir._9999_ is named as a u_fir cell but the
       database holds it as inserted by the layout tool``
   * - No database (``REPORT_STAGE=7_missing.odb``)
     - ``report_added: FAIL no database build/flow/7_missing.odb``
   * - Class list without ``u_fir._0693_``
     - ``report_power_split: FAIL ... line 75129: u_fir._0693_ (sg13g2_inv_1)
       is not in ...``
   * - Power table with ``1.07e-7x`` as a switching figure
     - ``report_power_split: FAIL ... line 75129: '1.07e-7x' is not a number``
   * - No power table (``make report-power-split`` with ``SIGNOFF_OUT`` set to
       an empty folder)
     - ``report_power_split: FAIL cannot read .../power/instances.tsv: No such
       file or directory``

Not checked
-----------

The unit of an added cell is a majority by load count, and says nothing of
which loads made the repair insert it. Buffers behind a remapped logic cell
are grouped under that cell and not under the synthesized driver in front
of it. The power split regroups sign-off's figures and checks none of them.
The join found every instance of the power table in the class list, under
the same cell. The reports ran on the final layouts of release 1.0 and 1.1 only.
