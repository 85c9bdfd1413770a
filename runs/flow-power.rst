Flow power from the workload's own activity
===========================================

This record describes ``make report-power-flow`` on the final layout of
release 5.0 (flow run 59, commit e479c8c), read with the flow's own extraction
and with the parasitics of sign-off run 22, after the report was changed to
the workload's own net activity (commit 94a0df2).

``make report-power-flow`` ran the workload on the RTL and spread the registers' activity
through the logic, which read the logic at 18.9 mW against sign-off's 8.9 mW and 54.20 mW in
all. It now runs the workload on the final netlist, counts every net, and gives every pin
its own net's activity. The netlist run passes the bench in 31 s. Verilator's own trace of
the netlist stops in V3Localize, so a monitor writes the SAIF. Fed into sign-off's timer,
libraries and parasitics, the activity gives 45.785 mW, with internal, switching and
leakage equal to sign-off's to the last digit.

.. list-table::
   :header-rows: 1

   * - 6.51 ns, mW
     - Sign-off run 22
     - Flow, own extraction
     - Flow, run 22 parasitics
     - Sign-off's timer, flow activity
   * - Clock network
     - 5.420
     - 5.507
     - 5.421
     - 5.420
   * - Registers
     - 20.268
     - 15.135
     - 15.113
     - 20.268
   * - Logic
     - 8.887
     - 8.924
     - 8.835
     - 8.887
   * - SRAMs
     - 11.210
     - 11.210
     - 11.210
     - 11.210
   * - Total
     - 45.785
     - 40.775
     - 40.578
     - 45.785

The 5.2 mW between the flow and sign-off is internal power, 5.16 mW of it in the registers,
with switching (13.833 mW) and leakage equal. The register ``u_capture.window_refused``
(``sg13g2_sdfrbpq_2``), idle with its clock running, takes 7.82 uW in sign-off's timer and
4.48 uW in the layout tool, and its clock pin accounts for all of the gap (6.62 against
3.28 uW). The pin's state table for D and Q low gives 0.0108 and 0.0106 pJ at 0.034 ns,
3.27 uW at 307 M transitions a second, and the pin's unconditional table adds 3.34 uW in
sign-off's timer. With the unconditional clock-pin tables of the two flop cells taken out of
a scratch copy of the typical Liberty, sign-off's timer reads 39.93 mW.

At 6.94 ns the flow reads 38.269 mW (clock 5.170, registers 14.201, logic 8.379, SRAMs
10.518) and sign-off's timer 42.967 mW (5.089, 19.016, 8.345, 10.518).
