Hanoi-PEQ design review
=======================

The plan was reviewed before any design work by readers who had no part in
it and who worked from the requirements and the plan alone. They worked
concrete cases through it and recomputed its budgets, and each row below is a
fault shown by a failing case. Rows R10 to R13 come from a second reading of
the plan, and their outcomes are fixed in the Hanoi-PEQ interface. The last
column names the bench run or flow run that covers each row. Rows R14 to R16
were added for release 2.0, which raised TAPS from 7 to 8, rows R17 to R21
for release 2.1, which added spare cells, rows R22 to R28 for release 2.2,
which adds a clip flag in metal, rows R29 to R36 for release 3.0, a new
layout of the 2.2 function, rows R37 to R45 for release 4.0, the 3.0
function on a smaller outline, and rows R46 to R60 for release 5.0, the
614.4 MS/s grade at 6.51 ns on the 4.0 floorplan. Rows R46 to R49 come from
the review of the 5.0 plan. Rows R61 to R65 come from the review of the plan
of release 6.0, the derivative ``peq14`` with 14-bit feedback, and rows R66
to R74 cover that release's first pass and the findings of the 5.0 reading
that it closes. Rows R75 to R79 cover the port loading of ``peq14``, its
clock roots and its hand-off views. Rows R80 to R83 come from the review of
the plan of release 7.0, ``peq`` laid out again under the port loading rule;
R83 was a minor note of that review. Rows R84 to R91 come from the review of
the plan of release 7.1, a feedback headroom flag made in metal on ``peq``
7.0; R88 to R91 were its minor notes.

.. list-table::
   :header-rows: 1
   :widths: 4 18 26 7 27 18

   * - Item
     - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A pair swap during APB reads of the capture memory mixes two captures
       and tears a 48-bit word.
     - Software reads capture 1 through the window while capture 2 fills.
       Capture 2 ends between the two halves of word 100, the pairs swap at
       once, and the word holds bits of both captures.
     - medium
     - ``CTRL.HOLD`` keeps the read pair in use. A 48-bit word is latched
       whole when its low half is read, and a capture counter in ``STATUS``
       tells software which capture it read.
     - bench run meeting, which reads a whole capture under HOLD while
       another ends and checks every word and the counter
   * - R2
     - Continuous mode drops its own trigger and never swaps, or misses the
       update cadence.
     - TAPS = 8. Update 1 reads pair A to cycle 2,047 while capture 1 into
       pair B waits for its swap. If update 2 starts at once the swap never
       happens and its trigger is dropped, so every update trains on one
       capture and w saturates. If update 2 waits, updates come every 2,056
       cycles.
     - high
     - One sequencer orders the boundary. The pairs swap in the cycle after
       the last read and the next reads start then. The sequencer's own
       captures are never dropped.
     - bench run workload, over at least three updates against the model,
       with ``FIGURE lms_cycles_per_tap``
   * - R3
     - The last tap's arithmetic cannot finish inside 256 x TAPS cycles, and
       a search takes 2,048 cycles plus its latency.
     - The last read is issued at cycle 2,047. Read, edge register, error,
       product, accumulation, step and rounding put the shadow write near
       cycle 2,055.
     - medium
     - The gradient registers are double-buffered, so the drain overlaps the
       next update's reads. The result latencies are fixed at 32 cycles for
       an update and 16 for a search.
     - bench run workload, asserting 256 x TAPS cycles between loads, and
       the searches of runs manual, meeting and extremes, asserting 2,063
       cycles from first read to result
   * - R4
     - A capture can run across an active-bank load and see two filters.
     - Manual mode. A capture triggered at update cycle 1,900 runs to 2,155
       while the active bank changes at about 2,048.
     - medium
     - A load waits for a running capture to end. A trigger between an
       update's last read and its load is held and its capture starts after
       the load, and a trigger while a capture runs is dropped. Continuous
       mode starts each capture a settling time after the load.
     - bench run sweep, which triggers in every cycle near an update's end
       and checks that each capture saw one coefficient set
   * - R5
     - A search or update can run on a pair that was never written, or on the
       previous capture.
     - After reset, software writes the trigger and then the search command.
       The search runs at once on the unwritten read pair and writes unknown
       data to D.
     - medium
     - Each pair has a ready flag, which a core reset clears and a swap sets.
       Search and update are refused with ``pslverr`` while the read pair is
       not ready or a capture runs or waits.
     - bench run meeting, with commands right after reset and right after a
       trigger, and the four-state run, with ``DELAY`` known after reset
   * - R6
     - A core reset leaves a forwarded APB request with no owner.
     - The bridge raises its request and ``rst_n`` falls 5 ns later. The bus
       hangs, or the request synchronizer's reset value arms the guard and
       the write executes after the reset. A short reset may never be seen by
       the bridge.
     - high
     - The bridge completes every unacknowledged transfer with ``pslverr``
       once it sees the core reset. The core's request synchronizer resets
       to 1, and the hold registers have no reset. Each reset lasts at least
       8 ``pclk`` periods (200 ns), as the specification derives.
     - bench run resets, with ``rst_n`` at its minimum length in every
       cycle of an APB write and read, from a random start state, checking
       the outcome and that no write lands late
   * - R7
     - An APB reset during a transfer corrupts it, and the first transfer
       after ``presetn`` can complete empty or hang.
     - The core has synchronized a write when ``presetn`` clears the address
       and data hold registers, so the core writes another value to another
       address. After ``presetn`` rises, the master's first access meets a
       bridge still in reset.
     - high
     - The hold registers have no reset. ``pready`` resets to 0, and the
       bridge starts a transfer on ``psel`` alone.
     - bench run resets, with ``presetn`` at its minimum length in every
       cycle of a transfer and an access in the first cycle after it ends
   * - R8
     - The SRAM hold was sized from the address pins, but the data inputs
       need 1.09 ns at the slow corner.
     - ``A_DIN`` hold is 1.09 ns slow and 0.42 ns fast. With a clock advance
       sized from 0.85 ns, the 178 live data-input pins miss hold by about
       0.24 ns at the slow corner.
     - medium
     - The SRAM clock is advanced by 0.55 ns, what the memory branch reaches
       from the west pin beside the shorter register tree, and delay cells at
       the macro inputs cover the rest. The write side keeps about 5.0 ns.
     - placed timing run at slow and fast, with hold at the SRAM inputs in
       its run record
   * - R9
     - The cell ceiling lets a netlist far larger than the outline through
       synthesis.
     - The limits' ceiling of 64,000 cells admits 96,000 synthesized cells,
       which cannot fit a 1.8 mm2 core.
     - medium
     - None. The ceiling bounds a synthesis count that moves by half with
       settings alone. Area is held by the outline goal on the die area at
       RTL freeze and by the utilization check, and trial synthesis sets
       TAPS from the placed count.
     - trial synthesis run and every placement run, which record cells, area
       and utilization
   * - R10
     - Continuous mode could run its second update on a pair that was never
       filled.
     - TAPS = 8, continuous mode set after reset. Capture 0 fills pair B and
       update 0 reads it. Nothing writes pair A, so the boundary swap at
       cycle 2,048 gives update 1 a pair with no capture, and w trains on
       unknown data.
     - high
     - Fixed. The sequencer starts a second capture into the other pair
       right after the first swap, and a boundary swap needs a complete
       capture in the fill pair.
     - bench run workload, from reset, with the first two updates checked
       against the model
   * - R11
     - Each gradient uses coefficients one update older than the plan
       stated.
     - Capture 2 can only start once update 0 has loaded, so update 2 trains
       on data taken with the result of update 0. With the step chosen for
       a loop gain of 1, as suits a loop without delay, the coefficients
       ring with a period of 6 updates, and a larger gain diverges.
     - high
     - Fixed in the specification and the model. Update k+1 trains on data
       taken with the result of update k-1, so the loop is
       w[k+1] = w[k] - a w[k-1], stable only for a < 1, and the step is
       derived for that loop.
     - bench run workload, against a model that carries the delay
   * - R12
     - HOLD in continuous mode could let a new capture overwrite one that
       awaits its swap.
     - Continuous mode with HOLD set. At the boundary HOLD keeps the read
       pair in use, so capture k+1 cannot swap in. After the next load the
       sequencer starts capture k+2 into the same fill pair and overwrites
       capture k+1 before any update has read it.
     - medium
     - Fixed. HOLD and external triggers are refused in continuous mode, and
       CONT cannot be set while HOLD is set or a capture runs or waits.
     - bench runs meeting and workload
   * - R13
     - An update accepted just after a search could see D change under it.
     - The search has issued its last read but has not yet written
       ``DELAY``. An update command in those 16 cycles starts with the old
       D, and the search then writes a new one. A ``DELAY`` write in the same
       window is lost.
     - medium
     - Fixed. SEARCHING stays set until ``DELAY`` is written, so update
       commands and ``DELAY`` writes in the drain are refused.
     - bench run meeting, with an update command and a ``DELAY`` write in
       every cycle of the drain
   * - R14
     - The filter fanout at TAPS = 8 could pass the limit of 20 loads,
       since every sample bit feeds eight taps.
     - The worst flop at TAPS = 7 drove 19 loads. An added tap that put its
       loads on existing flops would take it over 20.
     - medium
     - None needed. The operand copies and the per-phase banks give each tap
       flops of its own, so no existing flop gains a load. The worst flop
       still drives 19 (a phase-0 bank digit).
     - flow run 20 and sign-off run 11, ``make check-fanout`` on the final
       layout
   * - R15
     - The update period must follow TAPS, 2,048 cycles at TAPS = 8.
     - Continuous mode at TAPS = 8 with the default settings. A sequencer
       that kept the 7-tap window would load every 1,792 cycles and skip
       the last tap.
     - high
     - None needed. The LMS and the sequencer take TAPS as a parameter.
     - bench run workload at TAPS = 8, which asserts 256 x TAPS cycles
       between loads (``FIGURE lms_cycles_per_tap`` 256), and the settling
       bench (``FIGURE update_period_cycles`` 2048)
   * - R16
     - Every ``CTRL.SETTLE`` value must keep the cadence at TAPS = 8, whose
       limit is P - 287 = 1,761 cycles.
     - SETTLE = 255, the largest value of the field, in continuous mode. The
       capture after each load must start 255 cycles after it and end well
       before the next boundary.
     - medium
     - None needed, since 255 lies far below 1,761.
     - settling bench (``make bench-settle``) at SETTLE 0, 1, 2, 21, 32 and
       255, which asserts the period and the capture start for each
   * - R17
     - The layout had no spare cells, so any fix after the base layers are
       fixed needed new base layers for all four instances.
     - A one-gate fix in the register file after tape-out. With no placed,
       powered spare within reach, it cannot be made in metal.
     - high
     - 40 spare groups among the registers, each with a spare scan flop
       (two in dense groups), nine gates and tie cells, 577 cells in all.
       Every register lies within 97.5 um of a spare flop.
     - ``make report-spares`` in sign-off run 14's ``make signoff``, which
       fails on a removed, resized, untied or loaded spare; ``make
       report-spares-fault`` saw it fail on each
   * - R18
     - A spare flop kept in the clock tree and the chains must not cost
       timing checks or power.
     - Spare flops behind tied-off clock gates on the chains left the next
       scan inputs untimed (sign-off run 13), and off the chains the gates
       took the workload to 44.22 mW, over the goal (flow run 29).
     - medium
     - The spare flops' clocks are tied low, so they are in neither the tree
       nor the chains. A fix connects CLK to a nearby leaf in metal.
     - sign-off run 14 (constrained, clocks, power) and ``make
       report-spares``
   * - R19
     - Setup in ``func`` fell from +0.272 ns (1.1) to +0.211 ns (2.0) on the
       delay estimator's accumulate.
     - Power recovery after global route judges on nominal wire
       capacitance and took a fanout buffer on the feedback bus down to
       ``sg13g2_buf_1`` on a 539 um net, 0.4 ns slower once extracted.
     - medium
     - Recovery stops at 0.5 ns of slack, which raised sign-off's setup
       slack from +0.230 to +0.305 ns on the same spare layout.
     - flow runs 19, 20 and 26 (record "Release 2.1"), sign-off run 14
   * - R20
     - Clock skew rose from 0.134 ns (1.1) to 0.200 ns (2.0), with the
       register file about 0.1 ns late.
     - The register file's first branch also carried a load below the lower
       memory row, whose wire ran round the end of FB1.
     - medium
     - The clock stage moves such loads to a first branch on their own side
       and sizes a branch that gained loads up, 0.159 ns in run 28. Leaves
       that reach read registers across the row now add a buffer stage,
       and the final skew is 0.27 ns, over budget (open).
     - flow runs 27, 28 and 35, ``make check-clocks`` and sign-off run 14
   * - R21
     - The settling bench anchored its capture times on the timeline, so a
       fault that moved every capture the same way against ``CYCLE``
       passed.
     - The sequencer's capture start one cycle late. The 2.0 bench passed
       it at every SETTLE value.
     - medium
     - The bench reads each capture back and checks its first word against
       the stimulus word that the reset rule gives.
     - ``make bench-settle-fault`` in CI, which plants that fault and
       passes only when the bench fails on the start word
   * - R22
     - Software cannot see that the filter clipped. The output saturates to
       10 bits and the LMS can raise the coefficients' gain above 1, so a
       coefficient set that drives the DAC into clipping stays invisible
       until the chip's spectrum shows it.
     - An LMS update with a large step takes c[0] toward +2. Every phase
       then saturates on loud input, and no register shows it.
     - high
     - ``STATUS`` bit 11, CLIPPED, W1C: set when a valid output word held a
       saturated sample. The RTL adds one register and a few gates behind
       the filter's own saturation compare (runs record "Release 2.2").
     - bench run clip: each phase alone at both signs, words at exactly 511
       and -512, invalid words whose sum saturates, W1C, set and clear in
       one cycle, resets and read timing; 13 planted faults in sign-off's
       faults check
   * - R23
     - Software must tell a block with CLIPPED from one without.
     - A driver written for 2.2 reads bit 11 of a 2.1 block, where it is
       reserved, and takes 0 as no clipping.
     - medium
     - ``ID`` reads version 2 (0x5045_0208), where releases 1.0 to 2.1 read
       1.
     - every bench run checks ``ID``; planted fault version_one fails all
       eight
   * - R24
     - The change must be made in metal alone, on the layout of release
       2.1, since the four instances' base layers are fixed.
     - A rerun of the flow on the new RTL would move every cell and need a
       full mask set.
     - high
     - The change wires 24 spares by hand on the 2.1 final DEF, laid out
       again from the committed 2.1 netlist and checked by its MD5
       (d039937d754565f3314a2774fa02b8ab). It changes Metal1 to Metal4 and
       Via1 to Via3 only.
     - ``make base``; sign-off's frozen check (no cell added, removed,
       resized or moved; Via4 and above unchanged) and equiv against the
       synthesized 2.2 RTL in sign-off run 16
   * - R25
     - A used spare flop must be a register like the others: clocked,
       reset and scanned.
     - The flag on a tied clock never sets; off the chains it is neither
       tested nor timed in shift mode.
     - high
     - The flag takes a spare buffer as its own leaf on the ungated branch
       above its chain neighbour's leaf, whose leaves all drive 8 inputs,
       the nearest core reset leaf with room, and the chain link ahead of
       ``u_fir.out_data[27]``, so chain 0 grows to 413 flops.
     - sign-off run 16 (clocks, electrical, constrained), the
       locked scan bench on the final netlist (``make netlist-checks``)
   * - R26
     - The spare report must tell used spares from spares left.
     - A used spare is connected by design, and the 2.1 report would fail
       it. A spare connected by mistake, or a used spare wired otherwise
       than intended, must still fail.
     - medium
     - ``make report-spares`` reads the committed list of used spares and
       checks each used spare's pins against it, and every other spare as
       before.
     - ``make report-spares-fault``, which plants a used spare's input on
       another net and an unlisted spare taken into use, and passes only
       when the report fails on each
   * - R27
     - Sign-off of 2.1 fell from +0.454 ns (run 34) to +0.172 ns (run 35)
       when read-strip registers got a buffer stage of their own.
     - The worst paths might launch or capture at the five late registers.
     - low
     - They do not: the five keep more than 1.3 ns of setup slack, and the
       worst paths run from the capture unit to the read data. The skew
       over budget does come from them, and the specification gives the fix
       for the next base change (leaves built per side of the lower memory
       row).
     - timing of the 2.1 final layout with sign-off's parasitics (runs
       record "Release 2.2")
   * - R28
     - A tapped net must keep its wiring, so that the change touches only
       the masks it must.
     - The router, given a net with a new pin, redrew whole nets on Metal4
       and Metal5 (flow runs 36 to 39), changing nine masks.
     - medium
     - Every untouched net is held as special wiring, and each tapped net
       gets a branch from a Metal2 or Metal3 segment of its own wiring,
       joined to its base entry.
     - flow run 40; sign-off's frozen check holds Via4 to TopMetal2 equal
       to the start
   * - R29
     - The clock check printed a skew over the specification's budget and
       passed.
     - On the 2.2 layout ``make check-clocks`` printed 0.265 ns of skew
       against the 0.25 ns budget and passed, so the one missed target was
       judged by its readers alone.
     - medium
     - The check judges the mean insertion delay, the skew, the port
       registers and the SRAM advance against Clock tree budget and SRAM
       timing, and fails on a figure it cannot measure.
     - ``make check-clocks`` in ``make signoff`` (sign-off run 18);
       ``make check-clocks-fault``; the check failed on the 2.2 layout
   * - R30
     - The same-cycle set and clear test of ``STATUS.CLIPPED`` rested on a
       bridge timing that the interface did not state.
     - A bench that lines the clipped word up with the write by another
       rule would expect the other outcome, and reads alone leave about 21
       ``clk`` cycles in which either value is allowed.
     - low
     - The interface's APB transfers section gives the ``clk`` edges of a
       transfer from the first edge after the bridge starts it, the execute
       cycle among them; the W1C and CLIPPED rules name that edge. The RTL
       and the bench agree with it.
     - the bench's clip run (seed 8) in sign-off run 18, and a monitor of
       the set and clear edges outside the bench (clear and set on edge
       10,231)
   * - R31
     - The worst path of 2.1 moved between flow runs 34 and 35, and the
       cause could not be traced.
     - The flow kept no worst paths of its runs, so a drop in slack between
       two runs could not be tied to its paths.
     - low
     - The final timing stage writes the 20 worst setup endpoints of
       ``func`` at slow for every run, and ``make report-paths`` sorts the
       20 worst paths into classes.
     - flow runs 41 to 49 (runs record "Release 3.0")
   * - R32
     - A new base must still let 2.2 rebuild and must leave the next
       metal-only change a start.
     - A release built from the RTL drops ``base/peq_top.v``, the
       change script and ``[frozen]``; 2.2's own checkout must still build
       its final DEF, and the spares must reach every register again.
     - medium
     - 2b44e81's checkout rebuilt b185f22f; ``make base`` lays out the 3.0
       base and checks its MD5; the spares aim at 90 um so that the final
       layout keeps every register within 95 um (94.6 and 91.3 um).
     - the 2b44e81 rebuild (runs record "Release 3.0"); ``make
       report-spares`` in sign-off run 18
   * - R33
     - A leaf across the lower SRAM row made the skew miss its budget.
     - Registers of a read strip above the row hung on a leaf below it
       through buffers of their own and arrived a stage late (2.2:
       0.265 ns).
     - high
     - The sinks are split by side of the row before the tree is built, the
       side buffers are taken out afterwards, branch buffers that cross the
       row move to the passage, and the joined tree is evened out. The stage
       fails on a leaf that crosses the row.
     - flow run 49 (0 crossing leaves, skew 0.169 ns with sign-off's
       parasitics); ``make check-clocks``
   * - R34
     - The placement estimates take a clock wire straight across the row.
     - A branch buffer in the channel drove the south half through the
       passage, 872 um routed against 380 um estimated, and the routed skew
       read 0.211 ns against 0.125 ns estimated (flow run 47).
     - medium
     - Such a buffer moves to the passage's mouth on its loads' side, where
       the estimate and the route agree.
     - flow runs 47 and 48
   * - R35
     - Cells that synthesis leaves at the top level stood outside every
       fence.
     - 379 of them stood south of the lower row; nets from the read
       registers to the pair select routed up to eight times their box round
       the row, and the window read path had +0.170 ns in 2.2.
     - medium
     - Each glue cell joins the fence of the unit of more than half of its
       neighbours, and the filter is fenced in the band during global
       placement.
     - flow runs 41 to 44; the window read class at +1.153 ns with sign-off's
       parasitics (runs record "Release 3.0")
   * - R36
     - The SRAM read registers clocked on every edge.
     - In the workload the macros are read in 33 to 51% of the cycles, so
       half or more of the 192 read registers' clock power served nothing,
       against a power margin of 0.32 mW.
     - low
     - A ``peq_clock_gate`` on each macro's read registers opens in the
       cycle after a read; the words that units take are unchanged.
     - the seven bench runs and the four-state check; power 43.43 to
       42.61 mW between flow runs 45 and 46
   * - R37
     - The outline, fixed for seven taps, left the eight-tap layout at 51.0%
       against the 53% target.
     - Each of the chip's four copies paid for 0.058 mm2 of core that held
       no cells.
     - medium
     - The floorplan grows the netlist by the 11.1% that 3.0 grew from its
       floorplan to its final layout and sizes the 3:2 outline at 53% in
       whole rows and sites: 261 rows of 3,112 sites, fixed on the 3.0 RTL.
       ``make check-floorplan`` holds the final layout within half a point
       of 53%.
     - 52.9% on flow run 54 in sign-off run 20's ``make signoff``; the check
       failed on the 3.0 layout at 50.96%
   * - R38
     - The channel sized at 0.6 of the engines' grown area came out 16 um
       lower than 3.0's.
     - Global routing left 3,103 overflow tracks in the channel (flow run
       50), twice the 1,504 of 3.0, and 4,189 in all.
     - medium
     - The channel density is 0.57, which gives 350.4 um; the channel then
       left 991 tracks and the block 2,049.
     - ``make report-congestion`` on flow runs 50, 51 and 54 and on 3.0
   * - R39
     - The north edge east of the memories is 28.3 um shorter on the new
       outline.
     - With 10 um margins the 103 APB and scan pins do not fit at two tracks
       a pin beside the return path, and the floorplan stops.
     - medium
     - The margins shrink to what is left, down to five tracks (7.2 um on
       4.0). Every pin keeps its name, edge, layer, width and order.
     - ``make check-pins`` against the 3.0 abstract; ``make
       check-pins-fault`` sees it fail on two swapped pins
   * - R40
     - Weak drivers on long nets lost most of their slack in routing, though
       the placement stages had aimed far higher.
     - An SRAM enable routed at +0.003 ns (flow run 51), and, once that was
       repaired, a capture clock gate's enable at +0.265 ns (flow run 53).
       The routed ECO only repaired negative slack, so such paths went to
       sign-off below 3.0's +0.384 ns.
     - medium
     - The routed ECO repairs every path under 0.3 ns on its own extraction,
       aiming 50 ps past that. The estimator's accumulate, at about 0.35 ns
       from the placement stages on, is left alone.
     - flow run 54: +0.352 ns after one round, 27 nets changed; sign-off run
       20
   * - R41
     - The specification said a clock leaf spans at most 150 um, and the
       3.0 record showed a leaf of 209 um.
     - The 150 um is the tree builder's cluster diameter, applied when it
       forms the leaves; a sparse gated group still ends in one leaf, and
       registers move after the tree.
     - low
     - The specification now says what the setting bounds, and ``make
       check-clocks`` gives the widest leaf per side of the row and the
       leaves over 150 um (3 of 486 on 4.0, 4 of 469 on 3.0).
     - ``make check-clocks`` in sign-off run 20's ``make signoff``
   * - R42
     - The README said the RTL is frozen at 7041305, but three changes
       followed.
     - A reader could not tell which RTL changed since the freeze, or why.
     - low
     - The README lists each change with its commit and the report, review
       row or test that gave its reason.
     - the README's RTL table
   * - R43
     - The read-register gates were priced on the workload alone, which runs
       no delay search.
     - During a search the pair being read is read in nearly every cycle,
       so its gates save nothing.
     - low
     - ``make activity`` and ``make report-read-power`` measure and price a
       run with a search: 0.52 mW saved in the search window, all from the
       idle pair; the search pair's gates cost 0.006 mW net.
     - the manual bench test with the activity monitor on the 4.0 layout
   * - R44
     - Global-route overflow rose from about 1,130 edges (2.1) to 1,917
       (3.0), and where it lay was not recorded.
     - A smaller outline could push the channel or the passage past what
       detailed routing can fill.
     - low
     - ``make report-congestion`` gives the overflow by region with a map:
       3.0 has 1,504 of its 2,247 tracks in the channel and 337 in the
       passage between the lower SRAMs; 4.0 has 991 and 214 of 2,049.
     - flow runs 49 and 54 (runs record "Release 4.0")
   * - R45
     - A new outline must not stop 3.0 from rebuilding, and must leave the
       next metal-only change a start.
     - The base check named the 3.0 MD5.
     - medium
     - a5e0b95's own checkout rebuilt 1e838eb6; ``make base`` lays out the
       4.0 base and checks 777453f8.
     - the a5e0b95 rebuild and ``make base`` (runs record "Release 4.0")
   * - R46
     - A drop-in abstract cannot survive a floorplan that sizes its channel
       from the engines' netlist.
     - An engine change of about +2,000 or -290 um2 moves the lower memory
       row by one 3.78 um row, and with it 48 ``fb_in`` pins, 41 ``tx_out``
       pins and a supply strap. The 6.51 ns netlist alone would have asked
       for a 353.5 um channel against 350.4 um.
     - high
     - The channel is sized from the 4.0 engine area held in the settings
       (200,972 um2); every other floorplan figure comes from the fixed
       outline and the memories. ``make check-pins`` compares size, every
       pin rectangle, signal and supply, and the obstructions with the 4.0
       abstract, on the floorplan in CI and on the final abstract.
     - ``make check-pins-floorplan`` in CI and ``make check-pins`` in
       sign-off run 22's ``make signoff``: 431 pins, 506 rectangles and 6
       obstructions equal; ``make check-pins-fault`` fails on a pin moved
       by one track
   * - R47
     - The area and power left inside the fixed outline cannot pay for a
       register-heavy timing fix.
     - 505,000 - 496,567 = 8,433 um2 and about 0.83 mW over 4.0's power
       scaled to 6.51 ns; a carry-save accumulator needs about 11,000 um2 of
       scan flops.
     - high
     - No RTL idea was needed. Synthesis for 6.51 ns grew the netlist by
       1,762 um2 and the final layout by 3,420 um2 to 499,987 um2, and the
       workload power is 45.785 mW, 0.29 mW under 4.0's scaled figure.
     - flow runs 55 and 59 (runs record "Release 5.0"); sign-off run 22
       (goals)
   * - R48
     - Meeting the memory read by a wider SRAM advance would break the 1.4 ns
       mean insertion delay.
     - At 6.51 ns the 4.0 read path would keep about +0.026 ns, and +0.1 ns
       needs an advance of 0.64 ns or more.
     - medium
     - The band (0.50 to 0.60 ns) and the 1.4 ns mean stay. The read path
       keeps +0.41 ns at 6.51 ns with the read registers in their strips
       beside the macro outputs and their clock 0.42 to 0.48 ns after the
       macro's. No band moved, so no planted layout was needed.
     - ``make check-clocks`` in sign-off run 22's ``make signoff``: advance
       0.556 to 0.564 ns, mean 1.319 ns; ``make report-classes``
   * - R49
     - The same abstract cannot hold its antenna figures, which come from
       the rebuilt port buffers and wires, and the 4.0 integration notes said
       the abstract carries none.
     - ``clk`` carries an antenna gate area on Metal5 in the 4.0 abstract;
       every signal pin's figures differ in 5.0.
     - medium
     - The drop-in is the size, the pin and supply shapes and the
       obstructions. ``make check-pins`` writes every antenna figure beside
       4.0's without judging it, and the integration notes name the
       keywords, the largest ratio and the need to rerun the chip's antenna
       check.
     - ``antenna_pins.tsv`` of ``make check-pins``; the integration notes,
       Antenna rules
   * - R50
     - The core period stood in five places in two constraint files, two of
       them as half a period.
     - A new grade changed in one file and not the other leaves a crossing
       or scan bound at the old period.
     - medium
     - ``constraints/peq_period.tcl`` holds the period, and both modes read
       it; every bound derived from it follows.
     - ``make report-exceptions`` and ``make report-paths`` name the bounds
       at 6.51 ns; sign-off's sdc and exceptions checks in run 22
   * - R51
     - The shift constraints did not say what that mode times, nor why its
       crossing bound is the functional period.
     - A reader could take the shift crossing bound for a leftover.
     - low
     - The shift SDC and the specification (Clocks and resets) now state
       that the scan enable selects the scan input, that the D paths are
       timed at 40 ns though not captured, and that the crossings keep the
       functional bound so that shift cannot pass what func fails.
     - sign-off run 22: shift setup +0.596 ns on the same crossing as func
   * - R52
     - The three worst classes of 4.0 were expected to sit near zero at
       6.51 ns.
     - 4.0's +0.443, +0.456 and +0.449 ns at 6.94 ns less 0.43 ns.
     - medium
     - Synthesis for 6.51 ns rebuilt the accumulators and products faster.
       The classes were recorded at placement, global route and the routed
       layout on the unchanged design (flow run 55) and after the clock fix
       (flow run 59), each with its cells, wire and clock share. The worst
       routed class is +0.337 ns on the flow's extraction, so no RTL changed.
     - ``make report-classes`` on flow runs 55 and 59 (runs record "Release
       5.0")
   * - R53
     - The side buffers of the clock stage broke the fanout limit at
       6.51 ns.
     - The builder copied the south side buffer 14 times; taking the copies
       out left three leaf buffers driving 35 to 38 loads, the mean insertion
       at 1.454 ns and the skew at 0.255 ns (flow run 55).
     - high
     - The side buffers are gone. Leaves span at most 130 um, less than the
       lower row and its halos (138.78 um), so none can cross it. Mean
       1.319 ns, skew 0.149 ns.
     - sign-off's electrical and clocks checks and ``make check-clocks`` in
       run 22; sign-off ``--only`` on flow run 55 failed three fanout items
   * - R54
     - The layout must be built as 4.0 was and leave the next metal-only
       change a start, while 4.0 still rebuilds.
     - The base check named the 4.0 MD5.
     - medium
     - Spares inserted afresh (618, none used, 93.0 and 94.4 um reach), the
       timing ECO stage, 0 router violations, 53.2% utilization; ``make
       base`` checks 8669934d; 9baa3e6's own checkout rebuilt 777453f8.
     - ``make report-spares``, ``make check-floorplan`` and sign-off in run
       22; ``make base``; the 9baa3e6 rebuild (runs record "Release 5.0")
   * - R55
     - Every target of the specification must hold at 6.51 ns, with 4.0's
       figure beside it.
     - A grade that met setup but lost hold, a budget or a goal would not
       serve the chip.
     - medium
     - All targets met; the README's table gives 5.0 beside 4.0.
     - sign-off run 22 and its project checks
   * - R56
     - Several records in ``runs/`` described earlier layouts without saying
       so.
     - The README sends the reader to ``runs/``, where the worst paths were
       those of release 1.0.
     - low
     - Every record opens with the release and run that it describes; the
       worst paths, exceptions, clock tree and views records are renewed on
       the 5.0 layout.
     - ``runs/``
   * - R57
     - 4.0's power rose 0.48 mW over 3.0 with 4% more wire, and the cause
       was not traced.
     - The engines changed sides in the channel between 3.0 and 4.0.
     - low
     - ``make report-wire`` splits the wire by class and unit. In 4.0 the
       estimator stood west though 203 of its 245 memory nets go to the
       feedback memories in the east, and scan, memory and in-unit wire grew
       most. In 5.0 every engine stands on the side of its data, and the
       wire is back to 2,608,090 um.
     - ``make report-wire`` on flow runs 49, 54 and 59
   * - R58
     - Three ``clk`` leaves of 4.0 were wider than the builder's 150 um.
     - The south one spanned 258.4 um across a filter bank.
     - low
     - In 5.0 six leaves exceed the new 130 um setting by Manhattan width,
       two of them 150 um. ``make check-clocks`` lists each with its
       straight-line width and its registers' arrival spread, at most
       0.002 ns, so none is split.
     - ``make check-clocks`` in sign-off run 22's ``make signoff``
   * - R59
     - The register column and corridor carried 587 overflow tracks in 4.0,
       and how much was the pass-through's Metal5 beside the grid's was not
       traced.
     - Overflow was only known by direction.
     - low
     - ``make report-congestion`` splits it by layer. In 4.0 and 5.0 none of
       it is on Metal5; it is on Metal2 and Metal4, where the grid's via
       stacks take a third of the corridor's tracks and the pass-through
       uses most of the rest. 5.0 has 205 and 163 tracks there, 544 in all.
     - ``make report-congestion`` on flow runs 49, 54 and 59
   * - R60
     - The integration notes said the abstract carries no antenna figures.
     - The 4.0 abstract carries gate, diffusion, partial metal and cut areas
       and the maximum ratios on its pins.
     - low
     - The notes now describe the figures from the abstract itself (see
       R49).
     - the integration notes, Antenna rules
   * - R61
     - Release 5.0's sandwich cannot hold the derivative's 784.48 um
       feedback memories on a 3:2 outline at 53%.
     - A row of TX and FB with 5.0's two 40 um passages is 1,460.96 um, and
       the core is 1,556 um wide, so about 100 um stay east of the row
       against the 220.8 um of 5.0's halo, register column, margin and
       corridor, and the 200 north pins need about 210 um clear of
       memories. 5.0's floorplan took both memories' width from TX0.
     - high
     - The floorplan takes each memory's own size. Three arrangements were
       laid out to global routing on the trial netlist. The memory rows on
       the north and south edges (``edge_rows``) left 130 overflow tracks,
       against 2,205 for the sandwich with a corridor east of it and 6,447
       for a corridor through the middle passage, with the least wire and
       +0.516 ns of setup. It was chosen because no memory row then stands
       between the filter and the LMS and register file.
     - flow runs 60 to 62 (record "Derivative floorplan") and the first pass,
       flow run 63
   * - R62
     - The die and cell-area ceilings could not both be met in whole rows.
     - 535,500 um2 of cells rounds up to 275 rows of 3,277 sites, over a
       ceiling of 1,690,000 um2.
     - medium
     - Both ceilings are set in whole rows and sites (1,693,000 and
       546,000 um2). The floorplan prints the outline beside them: 272 rows
       of 3,242 sites, die 1,656,460 um2, planned cells 518,600 um2.
     - the floorplan stage of flow run 63 and sign-off run 25 (goals)
   * - R63
     - A generate branch that picks the FB macro inside the shared RTL stops
       the 12-bit bench from building.
     - The simulator elaborates both branches, and the 256x64 model is given
       only to a level that lists it.
     - medium
     - One FB wrapper module, ``peq_sram_fb``, in one file for each macro,
       each named only by its own level's file list.
     - CI's ``ci-bench`` of ``peq``, and ``make bench-release50``, which runs
       the 5.0 benches as committed at e479c8c on the 12-bit configuration
   * - R64
     - A single 3-bit GAIN decode refuses a write that the 5.0 bench expects
       accepted.
     - The 5.0 bench writes 0xFF00_E0CC with GAIN 2, and a [6:4] decode
       reads GAIN 6.
     - medium
     - The 12-bit configuration decodes [5:4], ignores bit 6 and refuses 3;
       the 14-bit one decodes [6:4] and refuses 5 to 7.
     - ``make bench-release50`` (a copy with the 3-bit decode fails its
       meeting run: "write of ff28e5ec to CTRL was refused"), and the bench
       at both widths writing every GAIN with the reserved bits set
   * - R65
     - A wrapper top for ``peq14_top`` prefixes every instance, so the
       crossings, constraints and scripts match nothing.
     - ``u_apb_bridge.u_apb.request`` would become
       ``u_core.u_apb_bridge.u_apb.request``.
     - medium
     - ``peq_top`` and ``peq14_top`` include one port list and one body and
       hold the same instances under the same names. The ID differs in its
       version field only (0x14).
     - sign-off run 25 (crossings 8 of 8, sdc, constrained) on ``peq14``; the
       bench's ID check on every read at both widths
   * - R66
     - The derivative needs its specification, model and bench before its
       RTL.
     - Widths, the FB word, the GAIN decode, R and ``PEAK``, ``MEM_HIGH`` and
       the step at 14 bits were not written down.
     - medium
     - The specification and the interface have a section on ``peq14``. One
       model takes the width as an argument, and one bench body serves
       ``peq_tb`` and ``peq14_tb``, written by another author than the RTL's.
     - sign-off runs 24 and 25 (bench, coverage 100% and 100%, mutants 29 of
       30 and 19 of 20 at both widths); ``make bench-settle`` at 14 bits
   * - R67
     - Widening the datapath could change release 5.0.
     - Any change of a register name or width in the 12-bit configuration
       moves its netlist and layout.
     - medium
     - The 12-bit configuration synthesizes to a netlist byte-identical to
       5.0's, and ``make base`` on the head rebuilds the 5.0 final DEF
       8669934d.
     - ``make base`` (record "Derivative trial size"); sign-off run 24 on
       ``peq``
   * - R68
     - The derivative's pins have no released abstract to be held to.
     - A pin placed on the wrong edge or out of order would pass every other
       check.
     - medium
     - The specification has a pin table for ``peq14``, and ``make
       DESIGN=peq14 check-pins`` holds the floorplan's and the final
       abstract to it, with each ``rp_in`` pin at its ``rp_out`` pin's x.
     - CI's ``ci-flow`` of ``peq14`` (floorplan check and both faults), and
       run 25's ``make signoff``
   * - R69
     - The LMS product is longer at 15 x 10 bits.
     - Synthesis reads -0.725 ns before repair, against 5.0's -0.545 ns.
     - low
     - No split was needed. The first pass meets 6.51 ns at placement
       (+0.230 ns) and on the final layout (+0.331 ns in the flow), so no
       register-visible time moved.
     - flow run 63; sign-off run 25 (slack)
   * - R70
     - The Liberty models read ``fb_in_data[7]`` input setup 0.25 ns worse
       than flat timing, untraced.
     - 5.0: +0.148 ns in the model, +0.400 ns flat.
     - low
     - Each input pin carries its whole port net as one capacitance and
       the setup arc counts the wire again, so the driver is slower than in
       flat timing. The models are pessimistic for setup and optimistic for
       hold on long input wires, which the integration notes state with
       their sizes. On ``peq14`` the wires are shorter and the difference is
       at most 0.10 ns.
     - ``make check-views`` on sign-off run 22's and flow run 63's views
       (records "Hand-off views" and "First pass of peq14")
   * - R71
     - ``make report-paths`` read hold 0.038 ns worse than sign-off on the
       same path.
     - 5.0: +0.023 against +0.061 ns at fast.
     - low
     - The report read the constraints before the wires and took another
       reference register for the port budgets. It reads them again after
       the wires and fails unless each budget counts from one register. It
       now reads +0.060 ns.
     - ``make report-paths`` on flow run 59 (record "Worst paths of the
       final layout")
   * - R72
     - The flow's power propagated register activity and read the logic at
       18.9 against 8.9 mW.
     - The 144 MHz figure rested on a ratio.
     - low
     - ``make report-power-flow`` runs the workload on the final netlist and
       gives every net its own activity. Sign-off's timer with that activity
       reads sign-off's 45.785 mW; the layout tool reads 5.2 mW less register
       internal power. At 6.94 ns: 42.97 mW in sign-off's timer.
     - ``make report-power-flow`` on flow run 59 (record "Flow power from the
       workload's own activity")
   * - R73
     - 5.0's corridor and register column carry 205 and 163 overflow tracks,
       and a new arrangement could make it worse.
     - The corridor's demand was known only after routing.
     - low
     - ``make report-corridor`` gives the corridor's capacity by layer on
       the power grid before placement: 234, 229 and 234 Metal2 and Metal4
       tracks for the 97 nets in ``east_corridor``, ``middle_corridor`` and
       ``edge_rows``, with 363, 1,236 and 48 overflow tracks there at global
       routing.
     - flow runs 60 to 62 (record "Derivative floorplan")
   * - R74
     - The read-register gates were not priced again after 4.0.
     - The FB read registers are 56 bits on ``peq14``.
     - low
     - Priced on the ``peq14`` first pass at 6.51 ns: 0.657 mW saved in a
       search window and 0.733 mW on the workload (5.0: 0.587 and
       0.673 mW). FB1's gate costs 0.007 mW in a search, where FB1 is read
       99.2% of cycles.
     - ``make activity`` and ``make report-read-power`` on flow run 63 and
       sign-off run 22's views (record "First pass of peq14")
   * - R75
     - A chip team cannot size its drivers against the block's input pins.
     - Each input's buffer stands by its loads, so its pin carries the whole
       wire: 0.385 pF on ``fb_in_data[32]`` of 5.0, 0.291 pF on
       ``scan_in[0]`` of the ``peq14`` first pass, whose feedback buffers
       stand 287 to 1,028 um from their pins. The next layout moves them.
     - medium
     - ``peq14`` carries the specification's port loading rule: an
       ``sg13g2_buf_4`` at every signal pin, held with its port net, and
       each clock's root at its pin. Signal pins load at most 0.0097 pF,
       ``clk`` 0.0206 pF and ``pclk`` 0.0208 pF. ``peq`` keeps 5.0's pins,
       stated in the integration notes.
     - ``make DESIGN=peq14 check-pin-loads`` and ``report-port-cells`` with
       their planted faults in sign-off run 28's ``make signoff``;
       ``check-pin-loads-fault`` in CI (record "Port loading of peq14")
   * - R76
     - A buffer at the clock pin ahead of the tree's root adds a stage.
     - Flow run 64: the register latency at the clock stage rose from
       1.222 to 1.387 ns, against the 1.4 ns budget, and ``pclk``'s buffer
       found a site only 35 um from its pin (0.0238 pF at fast).
     - medium
     - The place stage keeps the site nearest each clock pin free, and the
       clock stage moves the tree's own root there. The memory branch hangs
       on the root's output. The latency is 1.275 ns at the clock stage and
       1.295 ns on the final layout, the SRAM advance 0.535 to 0.541 ns.
     - flow runs 64 and 65; ``make check-clocks`` in sign-off run 28
   * - R77
     - The Liberty models' input timing was compared with flat timing only
       by hand.
     - The ``peq14`` first pass: ``scan_in[0]`` setup 0.131 ns and
       ``fb_in_data[51]`` 0.096 ns worse in the models.
     - low
     - ``make check-views`` compares every input's setup and hold at both
       corners and fails beyond 0.030 ns on a design under the port loading
       rule (run 65: 0.002 ns). It prints them for ``peq``, up to 0.290 ns.
     - ``make check-views`` on flow runs 63 and 65 and in sign-off runs 28
       and 30
   * - R78
     - ``peq14`` had no committed views, and ``peq``'s rebuilt entries would
       have compared them too.
     - The entries named ``views/*.lef`` and ``views/*.lib``, which match
       ``peq14_top``'s files.
     - medium
     - ``peq14``'s LEF, Liberty models, SDCs, pin order and spare list are
       committed under its top's name, each with a rebuilt entry, and
       ``peq``'s entries name only its own files. The netlist, GDS and SPEF
       are built and not committed, as the specification's deliverables
       say.
     - sign-off runs 28 and 29 (rebuilt) for ``peq14`` and run 30 for
       ``peq``
   * - R79
     - Unread inputs drove a buffer that drives nothing.
     - In 5.0 and the ``peq14`` first pass the place stage buffered
       ``paddr[1:0]`` and ``pwdata[31:24]`` by name, ten cells with open
       outputs.
     - low
     - Under the port loading rule an input without a load gets no cell.
       5.0 keeps its cells, since its layout is released.
     - ``make DESIGN=peq14 report-port-cells`` in sign-off run 28
   * - R80
     - The west-edge inputs and the ``clk`` root of ``peq`` have no legal
       site within reach of their pins.
     - ``tx_in_data``, ``tx_in_valid``, ``rst_n`` and ``clk`` stand beside
       the lower memory row (pins at y 391 to 505 um), where the west passage
       carries a placement blockage and the rows are cut. ``tx_in_data[29]``
       would get its cell about 85 um away, at 17.3 fF, and the ``clk`` root
       about 50 um away.
     - high
     - The place stage opens a column 12 um wide along the core's west edge
       in the passage's blockages, puts the pin cells and keeps the ``clk``
       root's site there, and blocks the column's free sites again. The
       passage keeps its capacity on Metal2 to Metal5 and no edge of it
       overflows (usage 0, 8, 1, 1% in 5.0; 4, 2, 11, 3% in run 68). The
       transmit inputs' cells stand within 16.9 um, ``rst_n``'s 12.4 um and
       the ``clk`` root 15.9 um from their pins; ``clk`` loads 0.0204 pF.
     - ``make report-congestion`` on flow runs 59, 66 and 68; ``make
       report-port-cells`` and ``check-pin-loads`` in sign-off run 32
       (record "Port loading of peq")
   * - R81
     - The return-path registers cannot be their pins' cells, so the area
       that a single cell size counted on is not there.
     - Each stage is 97 scan flops in a fenced strip about 104 um wide and
       17 rows high, so most stand beyond 35 um of their pins, and every
       stage-2 register also drives a scan input. An ``sg13g2_buf_4`` at
       each of 417 pins would take 6,053 um2 of the 5,013 um2 left.
     - high
     - Cells by group: ``sg13g2_buf_4`` on the 98 long-wire inputs,
       ``sg13g2_buf_1`` on the 194 return-path pins, ``sg13g2_buf_2`` on the
       other 125, registers left in their strips. The pin cells take
       3,964 um2 against 5.0's port buffers' 3,081, and the rule 2,810 um2
       in all (502,612 um2 in run 68, goal 505,000). The ``rp_in`` hold at
       fast is +0.102 ns in run 68.
     - cell area at placement and global route of flow run 66; sign-off's
       ``cell_area_um2`` goal, ``make report-port-cells`` and ``make
       report-port-timing`` in sign-off run 32
   * - R82
     - Landing 7.0 breaks ``peq14``'s checks and puts its byte-for-byte
       rebuild at risk.
     - ``check-pin-loads-fault`` read ``views/peq_top_*.lib`` as 5.0's
       models, so 7.0's would make it pass the check and the fault target
       fail. ``peq14`` runs ``peq``'s place, clock and port scripts.
     - high
     - Each choice of 7.0 is a setting of ``peq``'s design description
       whose unset value leaves the flow as in 6.0 (``port_cells``,
       ``port_column_um``, ``spare_aim_um``, ``memory_advance_trim``,
       ``clock_trunk_width_um``). The fault target reads 5.0's models from
       commit c250a04. ``make DESIGN=peq14 base`` gave 26148d4a on the
       working tree before the design commit.
     - ``make DESIGN=peq14 base`` on the working tree and in release run 33;
       ``check-pin-loads-fault`` of both designs in CI
   * - R83
     - The power that the block's own buffers spend on the input wires was
       not priced for ``peq``.
     - About 17 pF of wire on ``tx_in_data`` and ``fb_in_data`` moves from
       the chip's drivers to the block's cells, 0.91 mW at the workload's
       toggle rates by a nominal reckoning; 1.11 mW was left under the goal.
     - low
     - Priced with the workload on flow run 68 before sign-off: 46.136 mW
       in OpenROAD's timer (``make report-power-timer``), against the 46.9 mW
       goal.
     - ``make report-power-timer`` on flow run 68; sign-off's power goal in
       run 32

   * - R84
     - A flag flop clocked from the nearest leaf usually sits behind a clock
       gate, and then loses set and clear edges.
     - The feedback word register (48 flops) is clocked through the capture
       port gate, enabled by ``capturing_next``. In the cycle that writes
       word 255 that enable is 0, so a capture whose only high sample is in
       word 255 would leave FB_HIGH at 0, and a clear with no capture
       running would get no edge. 231 of the 281 register-file flops sit
       behind 9 group gates with the same hazard.
     - high
     - The flag's CLK joins ``clknet_leaf_182_clk``, a leaf that no clock
       gate drives, which goes from 7 to 8 loads. The RTL patch clocks the
       flag by plain ``clk``.
     - ``+test=fbhigh`` (word 255 alone, a clear with no capture running),
       which fails the planted fault ``fb_high_capturing_next``; sign-off's
       ``equiv`` and ``clocks`` and ``make check-clocks`` on ``peq_eco`` in
       sign-off run 36
   * - R85
     - The core reset's nearest leaf already holds 8 loads, the kit's fanout
       limit.
     - The place stage splits the core reset loads into leaves of 8, and a
       ninth load fails the fanout check. No buffer can be added in metal.
     - high
     - The flag's RESET_B joins ``core_reset_tree_north_4_206_net``, which
       goes from 7 to 8 loads. Recovery +3.646 ns at slow and removal
       +0.939 ns at fast on the flow's extraction (flow run 70).
     - sign-off's ``electrical`` (fanout) and ``slack`` on ``peq_eco`` in
       sign-off run 36; ``+test=fbhigh`` and ``+test=resets``
   * - R86
     - Two sign-off levels with one top share the committed views and the
       list of used spares.
     - ``views/peq_top_eco.tsv``, ``views/peq_top_spares.txt`` and the views
       follow the top. Once 7.1 commits its used list and views, ``peq``
       (still 7.0) would fail ``report-spares`` and ``rebuilt``.
     - high
     - ``peq`` keeps 7.0's views and its empty used list in ``views/``, and
       ``peq_eco`` writes and commits its own in ``views/peq_eco/``, the
       used list among its ``[[rebuilt]]`` views. ``make signoff`` signs off
       both levels.
     - ``make signoff`` of the design commit (sign-off run 36) and of the
       release commit (run 37), ``report-spares`` and ``rebuilt`` passing
       for both levels
   * - R87
     - The new function's model and bench would be written with the RTL,
       outside the lock.
     - With RTL, model and bench in one patch, a threshold written as -1024
       in all three passes the bench, mutants and ``equiv``.
     - high
     - The RTL patch (``eco/rtl.patch``) and the model and bench patch
       (``eco/bench.patch``) were written apart, the second from the
       interface alone. The bench patch was fixed before the patched RTL
       was read to plant scratch faults. Its boundary tests fail the planted
       faults ``fb_high_at_1023`` and ``fb_high_at_minus_1024``.
     - ``+test=fbhigh``; sign-off's ``faults`` on ``peq_eco`` (13 faults) in
       sign-off run 36
   * - R88
     - The change also moves existing pins.
     - Besides the spares' pins, the chain link into
       ``response_rdata[4]``, the read-data gate inputs of bits 8 and 12, and
       the clock, reset and scan-enable nets that gain a pin change.
     - low
     - ``make DESIGN=peq_eco eco`` writes them into
       ``reports/metal_eco.txt``: 3 moved pins and 17 nets extended by a
       branch. The record "Release 7.1" lists them.
     - flow run 70
   * - R89
     - The release 5.0 benches hold ``rtl/``, which would break if the RTL
       took the new function.
     - They expect version 2 and no bit 12.
     - low
     - ``rtl/`` stays 7.0's (locked); only the copy in ``build/eco_src``
       carries the patches.
     - ``make bench-release50`` and ``make equivalence-release50`` in CI
   * - R90
     - The version field does not order features across the two tops.
     - ``peq14_top`` reads 0x14 without FB_HIGH, ``peq_top`` 3 with it.
     - low
     - The interface says that software tests the top and the version
       together. The 14-bit configuration of the patched RTL synthesizes to
       the same netlist as the unpatched one.
     - ``+test=fbhigh`` reads ID 0x5045_03TT; the peq14 bench on ``rtl/``
   * - R91
     - ``[frozen]`` must hold every layer that the change does not name.
     - A list of the altered layers alone lets a change on another layer
       pass.
     - low
     - ``signoff/peq_eco.toml`` holds Via4, Metal5, TopVia1, TopMetal1,
       TopVia2 and TopMetal2 unchanged, besides the base layers, placement,
       pins, pin order, outline, ports and clock tree.
     - sign-off's ``frozen`` on ``peq_eco`` in sign-off run 36

Minor note. Register bit x(3,0), the newest sample of a word, feeds four
operand copies (x(0,1), x(1,2), x(2,3) and x(3,4)) and not two, as the plan
first said. With the 8 loads of its own multiplier that makes 12, so the
20-load rule still holds. The plan's wording is corrected, and the filter
fanout check covers it on the final netlist.
