Hanoi-PEQ interface
===================

This page gives what you see at the ports and in the registers of ``peq_top``.
It is written so that a testbench can be built from it alone. The derivative
``peq14_top`` differs only as the section Derivative peq14 says. Cycles are
``clk`` cycles unless a ``pclk`` cycle is named.

Ports
-----

Sample p of a transmit word sits in bits ``[10p+9:10p]`` and sample p of a
feedback word in bits ``[12p+11:12p]``. Sample 0 is the earliest of the four.
All samples are two's complement.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 153.6 MHz for the 614.4 MS/s grade (release 5.0), 144 MHz
       for 576 MS/s
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 40 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``tx_in_data``
     - in
     - 40
     - clk
     - Four transmit samples of 10 bits
   * - ``tx_in_valid``
     - in
     - 1
     - clk
     - The word on ``tx_in_data`` is valid
   * - ``fb_in_data``
     - in
     - 48
     - clk
     - Four feedback samples of 12 bits, one word every clock
   * - ``tx_out_data``
     - out
     - 40
     - clk
     - Four filtered samples of 10 bits, to the DAC
   * - ``tx_out_valid``
     - out
     - 1
     - clk
     - ``tx_in_valid`` delayed by the filter latency
   * - ``rp_in_data``
     - in
     - 96
     - clk
     - Return-path sample bus
   * - ``rp_in_valid``
     - in
     - 1
     - clk
     - Return-path valid
   * - ``rp_out_data``
     - out
     - 96
     - clk
     - ``rp_in_data`` two cycles later
   * - ``rp_out_valid``
     - out
     - 1
     - clk
     - ``rp_in_valid`` two cycles later
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``paddr``
     - in
     - 12
     - pclk
     - Byte address; bits 1:0 are ignored
   * - ``pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - Read data, valid with ``pready`` on a read
   * - ``pready``
     - out
     - 1
     - pclk
     - Transfer complete
   * - ``pslverr``
     - out
     - 1
     - pclk
     - Transfer refused, valid with ``pready``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; hold at 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode; hold at 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - Scan chain inputs; chains 0 to 7 on ``clk``, chain 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     -
     - Scan chain outputs; driven low in the RTL, connected by scan insertion

Every data input is registered at the port, and every output is driven
straight from a register.

Filter
------

Output sample y[4m+p] is the sum over k = 0 to TAPS-1 of c[k] x[4m+p-k], where
x is the transmit sample stream and c is the active coefficient set. A word
with ``tx_in_valid`` low enters the filter as four zero samples. The sum is
kept at 21 bits, then ``(sum + 32) >>> 6`` is saturated to [-512, 511].

The latency is exactly 5 cycles on every phase: a word sampled at the port on
rising edge e appears on ``tx_out_data`` after rising edge e+5, and
``tx_out_valid`` is ``tx_in_valid`` delayed the same way. The filter runs on
every clock. ``tx_out_data`` carries the filter output in every cycle, valid
or not, and is zero while the filter holds only zeros after a core reset.

The coefficient set changes between two output words and never inside one:
all four phases of a word use one set. An active-bank load in cycle L applies
from the output word on edge L + 5, the word that the port register took on
edge L.

Capture
-------

Each capture writes 256 consecutive clock words into the fill pair at
addresses 0 to 255. The transmit word holds the four samples in bits 39:0
(zeroed when ``tx_in_valid`` was low), the valid bit in bit 40 and zeros in
bits 47:41. The feedback word holds the four feedback samples. Word n of both
memories comes from the same clock.

A trigger that executes in cycle E writes word 0 in cycle E+1, and word 0 is
the word that the input port registers hold in that cycle. The capture runs
for 256 cycles and then ends. A capture that writes its last word in cycle X
swaps at the end of X if the read pair is not in use in X, and the new read
pair is in place in cycle X + 1. Otherwise it swaps in the cycle after the
read pair's user releases it. The read pair is in use while an engine reads it
or while ``CTRL.HOLD`` is set, so a ``CTRL`` write that sets HOLD and executes
in X - 1 keeps the capture waiting, and one that executes in X does not.

Each pair has a ready flag. A core reset clears both. A swap sets the flag of
the pair that becomes the read pair and clears the other. After an engine's
last read in cycle R, the new read pair is in place in cycle R+1. After a
write that clears HOLD executes in cycle W, it is in place in cycle W+2.
CAPTURE_COUNT counts swaps modulo 256, so it names the capture now in the
read pair.

Delay search
------------

A search computes R[L], the sum over n = L to 1023 of f[n] s(t[n-L]), for
L = 0 to 63. Here f and t are the feedback and transmit samples of the read
pair, numbered n = 4w + p for word w and sample p, and s(t) is 0 when the
word's valid bit is 0, -1 when t < 0, and +1 otherwise. R is 22 bits signed.
The one sum that can exceed that range is R[0] = +2^21 (every feedback sample
at -2048 against negative transmit samples), and it saturates to 2,097,151.

The peak lag is the L with the largest R. Among equal values the smallest L
wins. A SEARCH that executes in cycle E makes its first read in cycle E + 1.
A search issues its reads in exactly 2,048 consecutive cycles and writes
the peak lag into ``DELAY`` and its R into ``PEAK`` exactly 16 cycles after
its last read, so ``SEARCH_DONE_TIME - SEARCH_START_TIME`` is 2,063.

Coefficient update
------------------

An update uses ``DELAY`` (D), ``CTRL.GAIN`` (G) and ``CTRL.STEP`` (S) as they
are in the cycle before its first read. For each sample n of the read pair,
the error is

    e[n] = (t[n-D] << G) - f[n]

which is 13 bits signed. For tap k the gradient is the sum of e[n] t[n-D-k]
over n = D+k to 1023. Each coefficient w[k] (16 bits signed, 14 fraction bits)
then becomes

    w[k] = sat16(w[k] + ((g[k] + 2^(S-1)) >>> S))     for S > 0
    w[k] = sat16(w[k] + g[k])                          for S = 0

and the filter coefficient is c[k] = sat8((w[k] + 128) >>> 8), rounded half
up to 6 fraction bits. sat16 and sat8 clamp to the signed range.

An UPDATE that executes in cycle E makes its first read in cycle E + 1. An
update reads for exactly 256 x TAPS cycles, 256 for each tap in turn. The
new coefficients reach the shadow bank, and the active bank takes them all in
one clock exactly 32 cycles after the update's last read, unless a capture
runs then. In that case the active bank loads in the cycle after the capture
ends. ``UPDATE_DONE_TIME`` is the cycle of that load. An update whose first
read is in cycle F writes w[k] at the end of cycle F + 256 (k + 1) + 7, eight
cycles after the last read of tap k, and ``COEF[k]`` reads the new w[k] from
the next cycle.

``CMD.LOAD`` takes the current w[k] through the same rounding into the shadow
bank, and the active bank loads in the cycle after the command executes, or
after a running capture ends.

Continuous mode
---------------

Setting ``CTRL.CONT`` starts continuous adaptation with the ``DELAY`` in
place. A sequencer then orders all captures and updates:

1. It starts a capture into the fill pair. When that capture ends the pairs
   swap, the first update starts reading the read pair, and a second capture
   starts into the new fill pair in the same cycle.
2. In the cycle after the last read of update k, if the fill pair holds a
   complete capture, the pairs swap and update k+1 starts reading. Otherwise
   update k+1 starts in the cycle after that capture ends and swaps.
3. When the active bank loads the result of update k in cycle L, the next
   capture into the fill pair writes its first word in cycle L + SETTLE, with
   SETTLE as it is in cycle L (L + 1 for a SETTLE of 0 or 1).

So one update ends every 256 x TAPS cycles. Update k+1 trains on data that was
captured while the filter used the result of update k-1. The sequencer's own
captures are never dropped. The first capture writes its first word two
cycles after the ``CTRL`` write that sets CONT executes. Clearing ``CTRL.CONT`` lets the running update
finish and load, and starts nothing new. Captures already running finish.
A clear of CONT that executes in cycle E still lets a capture or update that
begins in cycle E + 1 start.

Times at each clock
-------------------

Every figure on this page is in cycles, so the software's times follow the
core clock. The table gives them at TAPS = 8 for both grades. The clock
period of the 614.4 MS/s grade is 6.5104 ns.

.. list-table::
   :header-rows: 1

   * - Operation
     - Cycles
     - 153.6 MHz (614.4 MS/s)
     - 144 MHz (576 MS/s)
   * - Capture, first word to last
     - 256
     - 1.667 us
     - 1.778 us
   * - Search, first read to the ``DELAY`` write
     - 2,063
     - 13.431 us
     - 14.326 us
   * - Update, first read to the active bank's load
     - 2,079
     - 13.535 us
     - 14.438 us
   * - One update in continuous mode, first read to the next first read
     - 2,048
     - 13.333 us
     - 14.222 us
   * - ``CTRL.SETTLE`` wait at its reset value
     - 32
     - 0.208 us
     - 0.222 us

Registers
---------

All registers are 32 bits wide at word addresses. Reserved bits read 0 and
ignore writes. An access to an unmapped address is refused.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5045_03TT
     - [31:16] 0x5045, [15:8] version 3, [7:0] TAPS
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0020_0000
     - [0] CONT, [1] HOLD, [5:4] GAIN (0 to 2), [12:8] STEP (0 to 31),
       [23:16] SETTLE (cycles)
   * - 0x008
     - ``CMD``
     - WO
     -
     - [0] TRIGGER, [1] SEARCH, [2] UPDATE, [3] LOAD; exactly one of bits
       3:0 set
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] CAPTURING, [1] SWAP_PENDING, [2] SEARCHING, [3] UPDATING,
       [4] LOAD_PENDING, [5] READ_PAIR (0 is A), [6] READ_READY,
       [8] TRIG_DROPPED (W1C), [9] SEARCH_DONE (W1C), [10] UPDATE_DONE (W1C),
       [11] CLIPPED (W1C), [12] FB_HIGH (W1C), [23:16] CAPTURE_COUNT
   * - 0x010
     - ``DELAY``
     - RW
     - 0
     - [5:0] D, the alignment lag in samples
   * - 0x014
     - ``PEAK``
     - RO
     - 0
     - R at the peak lag of the last search, sign-extended
   * - 0x018
     - ``UPDATE_COUNT``
     - RO
     - 0
     - [15:0] updates whose result has loaded, wrapping (LOAD counts
       neither here nor in UPDATE_DONE)
   * - 0x01C
     - ``MEM_HIGH``
     - RO
     - 0
     - [15:0] bits 47:32 of the capture word last read through a window
   * - 0x020
     - ``CYCLE``
     - RO
     - 0
     - Free-running cycle count, 0 in the cycle that begins on the second
       ``clk`` edge after ``rst_n`` rises
   * - 0x024
     - ``SEARCH_START_TIME``
     - RO
     - 0
     - ``CYCLE`` at the first read of the last search
   * - 0x028
     - ``SEARCH_DONE_TIME``
     - RO
     - 0
     - ``CYCLE`` at which the last search wrote ``DELAY``
   * - 0x02C
     - ``UPDATE_START_TIME``
     - RO
     - 0
     - ``CYCLE`` at the first read of the last update
   * - 0x030
     - ``UPDATE_DONE_TIME``
     - RO
     - 0
     - ``CYCLE`` at which the active bank last loaded, from an update or
       from LOAD
   * - 0x040 + 4k
     - ``COEF[k]``
     - RW
     - k = 0: 0x4000, else 0
     - [15:0] w[k], read sign-extended; k from 0 to TAPS-1
   * - 0x080 + 4k
     - ``ACTIVE[k]``
     - RO
     - k = 0: 64, else 0
     - [7:0] c[k] of the active bank, read sign-extended
   * - 0x400 + 4n
     - ``TX_MEM[n]``
     - RO
     -
     - Bits 31:0 of transmit word n of the read pair; bits 47:32 go to
       ``MEM_HIGH`` in the same access
   * - 0x800 + 4n
     - ``FB_MEM[n]``
     - RO
     -
     - The same for feedback word n

``STATUS`` bits: CAPTURING is set while a capture writes. SWAP_PENDING is set
from the end of a capture until its swap. SEARCHING is set from the search
command until ``DELAY`` is written. UPDATING is set from an update's first
read through the cycle of its load, also in continuous mode. LOAD_PENDING is
set from the cycle after a load falls due during a capture through the cycle
in which the bank loads. SEARCH_DONE is set on the edge that writes
``DELAY``, and UPDATE_DONE on the edge on which the active bank loads. A write
to ``STATUS`` is never refused. A write that clears a W1C bit acts on the edge
that ends its execute cycle (edge r + 3 under APB transfers). If the hardware
sets the bit on that same edge, the bit stays set. A set on an earlier edge is
cleared.

CLIPPED is set when the filter delivers a valid output word in which at
least one of the four samples was saturated, that is, its rounded sum lay
outside -512 to 511 and the sample was replaced by 511 or -512. A sample
that rounds to exactly 511 or -512 needs no saturation and does not set it,
and neither does a word that is not valid (``tx_out_valid`` low). The bit
stays set until software writes 1 to bit 11 of ``STATUS``, and a core reset
clears it. The W1C rule above holds for it.

The filter sets CLIPPED while it rounds the word, one ``clk`` cycle before
the word reaches the output register. If a clipped word is on
``tx_out_data`` from ``clk`` edge n (``tx_out_valid`` high from that edge),
CLIPPED is 1 from edge n - 1. A ``STATUS`` read whose transfer starts (its
setup phase, ``psel`` high) after edge n - 1 returns CLIPPED = 1. A read whose
transfer completes (``pready`` high) at or before edge n - 1 returns the bit
as it was before that word. A read in between returns CLIPPED = 1 exactly
when edge n - 1 is at or before edge r + 2 of the read (APB transfers).

Software tells a block with CLIPPED from one without by the version field
of ``ID``: version 2 (release 2.2 on) has it, and version 1 (releases 1.0 to
2.1) reads bit 11 of ``STATUS`` as 0 and ignores writes to it.

FB_HIGH is set when a capture writes a feedback word in which at least one
of the four 12-bit samples has its two top bits different, that is, a sample
of 1,024 or more or of -1,025 or less. Such a sample lies within 6 dB of the
feedback ADC's full scale. Samples of 1,023 and -1,024 do not set it. Only the
256 words that a capture writes count: feedback input in any other cycle,
with no capture running, never sets the bit. The bit stays set until software
writes 1 to bit 12 of ``STATUS``, and a core reset clears it. ``presetn``
alone leaves it. The W1C rule above holds for it.

A trigger that executes in cycle E writes word k in cycle E + 1 + k, and
FB_HIGH is set by that word on the edge that ends that cycle, edge
E + 2 + k, the edge on which the memory takes the word. The last word, k =
255, sets it on edge E + 257. A ``STATUS`` read returns FB_HIGH = 1 when the
setting edge is at or before edge r + 2 of the read, and the bit as it was
before that word when the setting edge is at or after edge r + 3. A write of
1 to bit 12 whose execute cycle ends on the setting edge (edge r + 3 = edge
E + 2 + k) leaves the bit set, and one whose execute cycle ends later clears
it, whether or not a capture runs.

Software reads FB_HIGH after each capture, before it lets an update use the
capture. When the bit is set, the feedback ADC ran within 6 dB of full scale
during the capture, and an update computed from those samples can steer the
coefficients wrongly. Software then skips the update on that capture, steps
the feedback attenuator, writes 1 to bit 12 and triggers a new capture. In
continuous mode, where the update starts at the swap, it clears CONT, waits
for UPDATING to clear, writes back the ``COEF[k]`` that it saved and issues
LOAD.

``peq_top`` has FB_HIGH from version 3 (release 7.1 on). Versions 1 and 2
read bit 12 of ``STATUS`` as 0 and ignore writes to it. ``peq14_top`` reads
version 0x14 and has no FB_HIGH, so software of both tops tests the top and
version together rather than ordering features by the version number.

Tap count
~~~~~~~~~

Release 2.0 of the block is built with TAPS = 8, where releases 1.0 and 1.1
used TAPS = 7. Read TAPS from ``ID`` and derive the rest from it. The
register map is otherwise unchanged, so the version field of ``ID`` stays 1
in releases 2.0 and 2.1. Release 2.2 adds ``STATUS.CLIPPED`` and reads
version 2 (0x5045_0208).

.. list-table::
   :header-rows: 1

   * - Item
     - TAPS = 7 (releases 1.0, 1.1)
     - TAPS = 8 (release 2.0)
   * - ``ID``
     - 0x5045_0107
     - 0x5045_0108
   * - ``COEF[k]``
     - 0x040 to 0x058
     - 0x040 to 0x05C
   * - ``ACTIVE[k]``
     - 0x080 to 0x098
     - 0x080 to 0x09C
   * - Update, from first read to the next update's first read in
       continuous mode
     - 1,792 cycles
     - 2,048 cycles
   * - Largest ``CTRL.SETTLE`` that keeps that cadence (P - 287)
     - 1,505 cycles
     - 1,761 cycles
   * - Search, from first read to the ``DELAY`` write
     - 2,063 cycles
     - 2,063 cycles

``COEF[7]`` and ``ACTIVE[7]`` are refused at TAPS = 7 and read and write
normally at TAPS = 8, with a reset value of 0. Addresses for k = 8 and 9 stay
unmapped. An update reads tap k in cycles 256k to 256k + 255 of its window,
so the update boundary, where the pairs swap and the next update starts,
comes every 2,048 cycles instead of every 1,792. The active bank still loads
32 cycles after the last read, all eight coefficients in one clock, and the
next capture still starts ``CTRL.SETTLE`` cycles after that load. Every value
that the 8-bit field holds keeps one update every 2,048 cycles. A
``CTRL.SETTLE`` below 21 lets the first captured words reflect the previous
coefficients, as at any TAPS.

Commands
--------

A write to ``CMD`` with one of bits 3:0 set executes that command in the core.
A write with none or several of bits 3:0 set is refused. Reserved bits 31:4
are ignored (0x101 executes TRIGGER).

.. list-table::
   :header-rows: 1

   * - Command
     - Executes when
     - Otherwise
   * - TRIGGER
     - not in continuous mode, and no capture runs or waits for its swap
     - Refused in continuous mode. While a capture runs or waits, also while
       a load waits for it, the trigger completes without error, is dropped
       and sets TRIG_DROPPED. Otherwise, from the cycle after an update's last
       read until the load of its result, the trigger is held, and its capture
       writes word 0 two cycles after the load. A second trigger while one is
       held is dropped.
   * - SEARCH
     - not in continuous mode, the read pair is ready, no capture runs or
       waits, and no search or update is busy
     - Refused
   * - UPDATE
     - the same as SEARCH
     - Refused
   * - LOAD
     - not in continuous mode, and no update is busy
     - Refused

Meeting rules
-------------

Where a request meets an engine or another request on one resource, the
outcome is fixed:

.. list-table::
   :header-rows: 1

   * - Request
     - Meets
     - Outcome
   * - Write to ``COEF[k]``
     - an update from its command to its load, or CONT set
     - Refused, no effect
   * - Write to ``DELAY``
     - a search until it writes ``DELAY``, an update, or CONT set
     - Refused, no effect
   * - Read of ``TX_MEM`` or ``FB_MEM``
     - a search or an update reading, an update that continuous mode starts
       in the decision cycle (edge r + 3 to r + 4, APB transfers), or a read
       pair that is not ready
     - Refused, reads 0
   * - Write to ``CTRL`` that changes CONT from 0 to 1
     - HOLD set (before or in the same write), a capture running or waiting,
       or a busy engine
     - Refused, no effect
   * - Write to ``CTRL`` that sets HOLD
     - CONT set
     - Refused, no effect
   * - Write to ``CTRL`` with GAIN = 3
     - always
     - Refused, no effect
   * - Trigger
     - an update's result between the cycle after its last read and its
       load, with no capture running or waiting
     - The load goes first, and the capture writes word 0 two cycles after
       it
   * - Active-bank load
     - a running capture
     - The load waits for the capture to end
   * - Capture end
     - read pair in use
     - The swap waits until the cycle after the release
   * - Hardware sets a W1C bit
     - software clears it in the same cycle
     - The bit stays set

A refused transfer completes with ``pslverr`` high and has no effect. A
refused read returns 0. Writes to read-only registers and reads of ``CMD`` are
refused.

APB transfers
-------------

The bridge carries each transfer into the core and back, and the core
executes transfers one at a time in the order the master issues them. The
bridge starts a transfer on the first ``pclk`` edge at which it samples
``psel`` high while it is idle, called the start edge below (around a reset,
see Resets). This is normally the edge that ends the setup phase, but the
bridge needs no setup phase and starts in the access phase as well. In normal
operation it is idle again from the second ``pclk`` edge after the previous
transfer completes, so a setup phase that follows a completion with no idle
cycle starts one edge later, in its access phase (around a reset, see Resets).

The request crosses into ``clk`` through a two-stage synchronizer. Every
``clk`` event of a transfer then lies a fixed number of edges after edge r,
the first ``clk`` edge after the start edge. The core executes every
transfer, whatever its address, in the cycle from edge r + 2 to edge r + 3,
called its execute cycle. Where this page says that a write or command
executes in cycle E, E is this cycle. The register file decides from the state
in the execute cycle whether it refuses the transfer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - r
     - The first synchronizer stage takes the request
   * - r + 2
     - The request reaches the register file, and the execute cycle begins
   * - r + 3
     - A written register holds its new value, and a command has executed. A
       read has taken the value that the register held in the execute cycle,
       which includes every update up to edge r + 2 and none from edge r + 3.
   * - r + 4
     - The response is held for the bridge, and the acknowledge rises
   * - third ``pclk`` edge after edge r + 4
     - ``pready`` rises

A read of ``TX_MEM[n]`` or ``FB_MEM[n]`` is answered by the capture unit,
which decides in the cycle from edge r + 3 to r + 4, the decision cycle,
whether the read pair is free. It reads word n of the read pair as it stands
from edge r + 4, from the memory on edge r + 5. Its acknowledge rises on edge
r + 8, or on edge r + 6 when the read is refused.

At 153.6 MHz and 40 MHz, edge r + 3 falls 19.5 to 26.0 ns after the start
edge (20.8 to 27.8 ns at 144 MHz). A write therefore takes effect between
5.5 ns before and 1.0 ns after the ``pclk`` edge that follows the start edge
(4.2 ns before and 2.8 ns after at 144 MHz). ``pready`` is high from the fourth
``pclk`` edge after the start edge (the fifth for a capture-memory read that
is not refused), and the transfer completes on the edge after that. A transfer
that starts at the end of its setup phase thus has four wait states, or five
for such a read.

These counts hold in simulation, where a synchronizer takes a new input on the
first edge after it changes. In silicon a synchronizer can take one edge more
when its input changes close to its clock edge. Edge r can then be the second
``clk`` edge after the start edge, which moves the write to as late as 32.6 ns
after the start edge (34.7 ns at 144 MHz), and ``pready`` can rise one ``pclk`` edge later. The
order of the events and the ``clk`` edges counted from edge r stay the same.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - filter pipeline and valid bits, pass-through valid bits, the active and
       shadow banks (to c[0] = 64) and w (to w[0] = 0x4000), capture, pair
       flags, engines, sequencer, every register
     - the bridge; a transfer in flight completes with ``pslverr`` and reads
       0, unless its acknowledge rose before ``rst_n`` fell, when it can also
       complete normally
   * - ``presetn`` alone
     - the bridge
     - the core; a write in flight may or may not take effect, and has no
       other effect

Each reset is asserted asynchronously inside the block and released on the
second edge of its own clock after the port rises. In test mode the reset
ports reach the flops directly. Data words at the first two ``clk`` edges
after ``rst_n`` rises are dropped, and the word at the third edge enters the
filter and the pass-through. Each must be held low for at least 200 ns (8
``pclk`` periods).

While the core is in reset, as the bridge sees it, every transfer completes
with ``pslverr`` on the edge after its start edge, and the bridge is idle
again from the edge after each completion. On the first ``pclk`` edge at
which the bridge sees the core out of reset it can still wait, and a transfer
sampled on that edge then starts on the next one. ``pready`` stays low while ``presetn`` is low and
for two ``pclk`` edges after it rises. A transfer whose ``psel`` the bridge
samples while ``presetn`` is low, or on one of the first four ``pclk`` edges
after it rises, waits with ``pready`` low, starts on the fifth edge and then
completes normally.

Derivative peq14
----------------

``peq14_top`` is the derivative for a 14-bit feedback ADC. Its ports,
registers and times are those of ``peq_top`` on this page, with the
differences in the table. Everything that is counted in cycles is unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - ``peq_top``
     - ``peq14_top``
   * - ``fb_in_data``
     - 48 bits, sample p in ``[12p+11:12p]``, -2,048 to 2,047
     - 56 bits, sample p in ``[14p+13:14p]``, -8,192 to 8,191
   * - ``ID`` reset value
     - 0x5045_03TT, version 3
     - 0x5045_14TT, version 0x14
   * - ``STATUS[12]``
     - FB_HIGH (W1C)
     - reserved, reads 0 and ignores writes
   * - ``CTRL.GAIN``
     - ``[5:4]``, 0 to 2; bit 6 is reserved, reads 0 and is ignored; a
       write with GAIN 3 is refused
     - ``[6:4]``, 0 to 4; a write with GAIN 5, 6 or 7 is refused
   * - e in Coefficient update
     - 13 bits signed
     - 15 bits signed
   * - R in Delay search, ``PEAK``
     - 22 bits signed; R[0] = +2^21 saturates to 2,097,151
     - 24 bits signed; R[0] = +2^23 saturates to 8,388,607
   * - ``MEM_HIGH`` after a ``FB_MEM`` read
     - ``[15:0]``, bits 47:32 of the word
     - ``[23:0]``, bits 55:32 of the word
   * - ``MEM_HIGH`` after a ``TX_MEM`` read
     - ``[15:0]``, bits 47:32 of the word
     - the same; ``[23:16]`` read 0

A refused ``CTRL`` write completes with ``pslverr`` high and leaves every
field unchanged, as in ``peq_top``. The same loop gain needs ``CTRL.STEP`` two
larger than in ``peq_top``, because the feedback samples are four times
larger (see the Hanoi-PEQ specification, section Derivative peq14).
