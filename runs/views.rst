Hand-off views
==============

``make views`` writes the views of the final layout, and ``make
check-views`` reads them back as an integrator would: LEF against GDS, the
netlist against the kit's Liberty and the SRAM model, each SPEF against the
netlist, the hand-off SDCs alone on the netlist, and a top that instantiates
``peq_top`` from each Liberty model with the specification's budgets as port
delays. One corner is loaded in each session.

On the final layout of flow run 11 it printed, in short:

::

    check_views: LEF and GDS: 431 pins agree in name, layer and place, on Metal2, Metal3, TopMetal1
    check_views: slow netlist: 34213 instances of 56 cells, 0 without a model
    check_views: slow SPEF: 34639 of 34649 nets annotated, 10 without a load, 0 loaded nets missing, 0 partly annotated
    check_views: slow func top: 415 ports timed, input setup +1.737 ns (tx_in_valid), input hold +0.229 ns (scan_in[8]), output setup +1.598 ns (tx_out_data[36]), output hold +0.396 ns (tx_out_data[8])
    check_views: fast func top: 415 ports timed, input setup +2.678 ns (scan_in[8]), input hold +0.063 ns (rp_in_data[84]), output setup +2.645 ns (tx_out_data[36]), output hold +0.138 ns (tx_out_data[8])
    check_views: slow clock-to-output of tx_out_data: Liberty 2.008 to 2.854 ns, flat 1.979 to 2.822 ns over 40 ports, largest difference +1.5% at tx_out_data[30]
    check_views: slow clock-to-output of rp_out_data: Liberty 2.093 to 2.547 ns, flat 2.063 to 2.517 ns over 96 ports, largest difference +1.5% at rp_out_data[46]
    check_views: PASS

The 10 nets without a load are the input buffers' outputs on the unread
``paddr[1:0]`` and ``pwdata[31:24]``. The top leaves ``scan_en``,
``test_mode`` and those ten inputs untimed, and in shift mode also the two
resets, which the mode holds constant.

The check was seen to fail on scratch copies of the views of flow run 9, each
with exit 1:

.. list-table::
   :header-rows: 1

   * - Bad view
     - What it printed
   * - Slow Liberty, ``tx_out_data[5]`` late rise table raised by 0.5 ns
     - the Liberty differs from flat timing by more than 5% (+11.7%)
   * - LEF without ``rp_out_data[7]``
     - 1 GDS labels have no LEF pin, and the pin is not in both the model
       and the LEF
   * - Slow SPEF without the net of ``tx_out_data[5]``
     - no parasitics for ``tx_out_data[5]``
   * - Slow model copied over the fast one
     - input hold missed at 194 ports, output setup at 65, clock-to-output
       off by 145%
   * - No views at all
     - a missing-file finding for every input, and ``FAIL, 10 findings``

Sign-off's ``rebuilt`` check, with a scratch configuration pointing at the
edited Liberty, failed with ``tx_out_data[5]/timing/cell_rise/values
(4.16094 against 4.66094)``.

Two faults in the views were found and fixed on the way. The Liberty models
had been written under the layout tool's sign-off aim, which put its margins
into the arcs (``tx_out_data[0]`` 4.386 ns against 4.124 ns plain, on run 9).
The hand-off SDC chose its reference registers before the parasitics were
read, from bare cells. Both now read plain timing over the extracted wires.

A shift-mode Liberty model was written and compared with the functional one.
The scan and data port arcs agree within 1.5%, the hold arcs are equal, and
only the reset recovery arcs differ, which shift mode holds constant. The
functional models therefore serve both modes.

Not checked: the pin-order file against the LEF, and the Liberty models carry
no derate (the layout tool's model writer leaves it out).
