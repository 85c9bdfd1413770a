First routes to GDS
===================

This record describes flow runs 7 to 9 and sign-off run 1, made before
release 1.0. Later layouts are described in the record "Sign-off runs" and
in the records of their releases.

Run 7 was the first to reach GDS (clock tree 60 s, global route 56 s,
detailed route 26 s, ECO 20 s on 8 threads). Detailed routing ended with no
router violations. Global-route repair followed by rerouting made setup worse
(-1.485 ns), and one ECO round on extracted parasitics brought it to
+0.004 ns.

Two faults were found in it:

- The antenna diode inserted on ``scan_in[6]`` became an internal endpoint of
  the ``set_max_delay`` from the scan inputs, with no capture clock, at
  -0.077 ns. The scan inputs had no input buffer. Every unbuffered input now
  gets a buffer by name, and antennas are cured by the router's layer bridges
  rather than diodes.
- A third ECO round in an earlier try went from -0.263 ns to -0.690 ns with
  1,873 nets changed. The ECO now keeps the best round and stops when a round
  gains nothing.

Run 8 replaced the hold margin of 0.10 ns everywhere by 0.02 ns, with delay
cells at the memory inputs up to 0.10 ns. At 0.10 ns global-route repair had
added 715 hold buffers, which broke setup on the port paths
(``fb_in_data[28]`` at -1.915 ns). The memory clock branch also showed a slew
of 0.846 ns at the channel buffer input, so its cells are now spread evenly
from the clock port to the channel (0.342 ns after).

Run 9 raised the growth allowance in the floorplan from 20% to 24%, because
the final utilization of run 8 was 53.6% against the specification's 53%.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own reading)
     - Run 7
     - Run 8
     - Run 9
   * - Func setup WNS, slow (ns)
     - +0.004
     - +0.051
     - -0.017
   * - Hold WNS, fast (ns)
     - +0.027
     - +0.025
     - +0.017
   * - Router violations
     - 0
     - 0
     - 0
   * - Die (um)
     - 1,525.44 x 1,016.82
     - 1,525.44 x 1,016.82
     - 1,542.24 x 1,028.16

The flow's reading at the slow corner is about 0.25 ns more pessimistic than
sign-off's (run 8: +0.051 ns in the flow, +0.301 ns in sign-off run 1), so
the -0.017 ns of run 9 is not a sign-off miss. Its clock check on the
extracted layout gave a clk latency of 2.946 ns mean at slow, skew 0.219 ns,
port registers within 0.094 ns of the mean, a memory advance of 0.562 ns at
slow and 0.290 ns at fast, and a largest clock-pin slew of 0.146 ns at slow.
