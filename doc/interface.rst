Ajmer-TCR interface
===================

Ajmer-TCR has one clock (``clk``, 135 MHz) and one reset (``rst_n``). Samples
enter on the west edge, symbols leave on the east edge, and configuration and
status travel as packets on the south edge. Every port has a register next to
its pin, every ready is a flop output, and no path runs from an input port to
an output port except the asynchronous clear of ``cfg_in_ready``,
``cfg_out_valid``, ``cfg_out_data``, ``cfg_out_first``, ``cfg_out_last``,
``sym_valid`` and ``sym_pilot`` by ``rst_n``.

Ports
-----

=================  ===  =====  ====  ==============================================
Port               Dir  Width  Edge  Function
=================  ===  =====  ====  ==============================================
clk                in   1      S     clock, 135 MHz in mode ``func``, 50 MHz in ``shift``
rst_n              in   1      S     reset, active low, asserted asynchronously
adc_valid          in   1      W     the sample pair on ``adc_*`` is valid
adc_i0, adc_q0     in   10     W     sample 0 (earlier, even), two's complement
adc_i1, adc_q1     in   10     W     sample 1 (later, odd), two's complement
sym_valid          out  1      E     a symbol is offered
sym_ready          in   1      E     the symbol is taken when both are high
sym_i, sym_q       out  12     E     symbol, two's complement, 1 fraction bit
sym_pilot          out  1      E     the symbol is a reference symbol (header or pilot block)
cfg_in_valid       in   1      S     configuration beat offered
cfg_in_ready       out  1      S     configuration beat taken when both are high
cfg_in_data        in   16     S     beat
cfg_in_first       in   1      S     first beat of a packet
cfg_in_last        in   1      S     last beat of a packet
cfg_out_valid      out  1      S     response beat offered
cfg_out_ready      in   1      S     response beat taken when both are high
cfg_out_data       out  16     S     beat
cfg_out_first      out  1      S     first beat of a response
cfg_out_last       out  1      S     last beat of a response
scan_en            in   1      S     scan shift enable, 0 in mode ``func``
scan_in            in   8      S     scan chain inputs
scan_out           out  8      S     scan chain outputs (tied low in the RTL)
=================  ===  =====  ====  ==============================================

Timing at the ports, in mode ``func``: ``adc_*`` inputs are valid 3.0 ns after
the clock, ``sym_*`` 3.3 ns each way, ``cfg_*`` 4.0 ns each way, all counted
from the mean clock arrival at the registers.

Samples
-------

A pair is taken in every cycle in which ``adc_valid`` is high. The ADC runs at
270 Msps, so in normal operation ``adc_valid`` is high in every cycle. Gaps
are allowed and stall the loops, which resume without loss of lock. Samples
are written into the sample ring only while the loops run (``CONTROL.RUN``) or
a capture is open, and other pairs are dropped. ``SAMPLE_DROPS`` counts only
the pairs that arrive after a finished capture, from the pair after its 256th
up to the one on the pins in the cycle after the beat of the next ``CONTROL``
write that sets ``RUN`` or ``CAPTURE`` is taken. When that write sets ``RUN``,
this last pair is also the first that ``RUN`` stores (see Run, capture and
loops).

Symbols
-------

``sym_valid`` is a flop and stays high with ``sym_i``, ``sym_q`` and
``sym_pilot`` unchanged until ``sym_ready`` is seen high on a rising edge.
Symbols leave in the order in which they were received. The block never
withdraws a symbol that it has offered. Every cycle with ``sym_valid`` high and
``sym_ready`` low counts one in ``OUTPUT_STALLS``. At 72 Msym/s a symbol leaves
on average every 1.875 cycles and the equalizer is expected to take them at
that rate. Short pauses of ``sym_ready`` are absorbed by the pilot ring (see
Pilot ring below).

Configuration packets
---------------------

Beats are 16 bits wide. A packet begins with a beat that has ``cfg_in_first``
set and ends with a beat that has ``cfg_in_last`` set (one beat may carry
both). The first beat is the header:

========  ======================================================
Bits      Field
========  ======================================================
15:12     opcode: 1 write, 2 read, other values are errors
11:0      register address (16-bit words)
========  ======================================================

Write packet
  The header is followed by one or more data beats. Data beat k (from 0) is
  written to address ``ADDR + k`` (addresses wrap at 12 bits). Each write
  takes effect in the second cycle after its beat is taken, because the beat
  first enters the pin register. A write packet has no response.

Read packet
  The header is followed by exactly one beat, which carries the count N
  (1 to 256, in bits 8:0; 0 reads 256, and 257 to 511 are errors) and
  ``cfg_in_last``. Bits 15:9 of the count beat are ignored. The response is
  one header beat (``cfg_out_first`` set, the request's header echoed),
  followed by N data beats from ``ADDR`` upwards; the last data beat has
  ``cfg_out_last`` set.

Rules at the packet level:

* After reset the decoder drops every beat until one with ``cfg_in_first``.
* A beat with ``cfg_in_first`` that arrives inside a packet ends that packet
  (the beats already taken keep their effect) and starts a new one. A read
  header cut this way before its count beat is dropped without
  ``PKT_ERROR`` and without a response.
* A packet with an error opcode, a read packet whose second beat lacks
  ``cfg_in_last``, or a read packet of more than two beats is dropped up to
  its last beat and sets ``STATUS.PKT_ERROR``.
* A read header that carries ``cfg_in_last`` is an error. A write header
  with ``cfg_in_last`` writes nothing and is no error. Beats outside a
  packet are dropped without an error. ``PKT_ERROR`` clears only on reset.
* Only one read is outstanding: ``cfg_in_ready`` falls in the cycle after
  the count beat of a read and rises in the second cycle after the last beat
  of its response has been taken.
* While a read header waits for its count beat, ``cfg_in_ready`` is high in
  the cycle after the header beat is taken (in the second cycle after it,
  where that header ends an earlier read's wait) and in every second cycle
  from then on. It is low in the cycle after each beat taken in that
  wait, also after a beat that ends the wait without being a good count (a
  count without ``cfg_in_last``, a count of 257 to 511, or a new first beat).
  Writes are not held up otherwise, apart from reset.
* Response beats are offered at most one every two cycles.
* A response is never cut except by reset. A reset during a response loses
  the rest of it; the next response again starts with ``cfg_out_first``.
* Writes to read-only or unused addresses are ignored. Reads of unused
  addresses return 0.

Register map
------------

All registers are 16 bits. Fields wider than 16 bits are split into a low
word (lower address) and a high word. Reset values are 0 unless given.
Unused bits of the read-write registers read 0 (LAG 15:8, bits 7:5 and 15:13
of the gains, LOCK_CFG 15:14, SCRAMBLE_A_HI and SCRAMBLE_B_HI 15:2, CONTROL
15:7 and bits 15:12 of the coefficients), and so do the write-only ``DESC``
and ``GRID_ORIGIN`` and the coefficient addresses above 0x010 +
(BE_TAPS-1)/2. ``CONTROL.CAPTURE`` reads back as written.

=======  ===============  ====  ===========================================================
Address  Name             Kind  Fields
=======  ===============  ====  ===========================================================
0x000    ID               RO    0x7C52
0x001    CONTROL          RW    0 RUN, 1 CAPTURE, 2 TIMING_LOOP, 3 CARRIER_LOOP,
                                4 PHASE_EN, 5 CLEAR_COUNTERS (reads 0), 6 FINE_FREQ
0x002    STATUS           RO    0 RUN, 1 CAPTURE_BUSY, 2 CAPTURE_DONE, 3 LOCK,
                                4 PKT_ERROR (sticky), 5 DESC_FULL, 6 DESC_EMPTY
                                (reads 0x0040 after reset)
0x003    LAG              RW    7:0 reader start lag in pairs (reset 8)
0x004    STEP_LO          RW    timing step, bits 15:0 (unsigned 4.28 samples)
0x005    STEP_HI          RW    timing step, bits 31:16 (reset 0x2000, step 2.0)
0x006    FREQ_LO          RW    carrier frequency word, bits 15:0
0x007    FREQ_HI          RW    carrier frequency word, bits 31:16 (signed, 2^32 is a turn per interpolant)
0x008    TIMING_GAIN      RW    4:0 KP_SHIFT, 12:8 KI_SHIFT (reset 0x0B01)
0x009    CARRIER_GAIN     RW    4:0 KP_SHIFT, 12:8 KI_SHIFT (reset 0x090C)
0x00A    FREQ_TRIM        RW    signed offset subtracted from the frequency error
0x00B    EST_MIN          RW    least reference magnitude for a valid estimate (reset 0x0100)
0x00C    LOCK_CFG         RW    7:0 phase step limit, 13:8 history length (reset 0x08FF)
0x00D    FINE_GAIN        RW    4:0 KP_SHIFT, 12:8 KI_SHIFT of the carrier loop with FINE_FREQ set (reset 0x041F)
0x018    SCRAMBLE_A_LO    RW    start state of the scrambler's x register for code n, bits 15:0 (reset 0x0001)
0x019    SCRAMBLE_A_HI    RW    bits 17:16 of that state
0x01A    SCRAMBLE_B_LO    RW    start state of the second x register, 131,072 steps on, bits 15:0
0x01B    SCRAMBLE_B_HI    RW    bits 17:16 of that state (SCRAMBLE_B resets to 0x01008, the value of code 0)
0x010    BE_COEF0..5      RW    prototype coefficients p[0] .. p[(BE_TAPS-1)/2] at
                                0x010 to 0x015, 12-bit signed in bits 11:0, 11 fraction bits
0x020    DESC             WO    push a frame descriptor: 8:0 slots S (1 to 360),
                                9 PILOTS, 15:12 frame tag
0x021    GRID_ORIGIN      WO    a header starts this many on-time symbols after the write
0x030    SAMPLE_DROPS     RO    32-bit counter, low word (high word at 0x031)
0x032    RING_OVERFLOW    RO    32-bit counter of symbols lost to a full pilot ring
0x034    HELD_RELEASES    RO    32-bit counter of symbols released with a held estimate (see Counters)
0x036    RING_STALLS      RO    32-bit counter of pilot-ring reads that waited for a write (0 in the revised design)
0x038    OUTPUT_STALLS    RO    32-bit counter of cycles with sym_valid high and sym_ready low
0x03A    SYMBOLS_OUT      RO    32-bit counter of symbols taken at the output
0x040    STEP_NOW         RO    timing step in use, 2 words
0x042    FREQ_NOW         RO    carrier frequency word in use, 2 words
0x044    PHASE_EST        RO    latest reference phase, 2^16 is a turn, 0 while RUN is 0
0x045    FRAME_COUNT      RO    frames started since RUN rose, modulo 2^16, 0 while RUN is 0
0x400    CAPTURE          RO    512 captured samples at 0x400 to 0x7FF, two words each:
                                word 2k is I of sample k, word 2k+1 is Q, sign-extended
0x800    LOCK_RAM         RO    64 loop-state records at 0x800 to 0x8FF, four words each
                                (see Lock detector)
=======  ===============  ====  ===========================================================

Snapshots
  All 32-bit fields (counters, ``STEP_NOW``, ``FREQ_NOW``) are copied into
  a snapshot when a read packet's count beat is taken. Every data beat of
  that response is read from the snapshot, so a read never tears. An
  increment in the cycle of the snapshot is not in it and shows in the next
  read.

Counters
  Counters wrap at 2^32. ``CONTROL.CLEAR_COUNTERS`` clears them all when
  the write takes effect; an increment in that cycle is lost. Reset clears
  them.

  ``HELD_RELEASES`` counts only the symbols of the periods that the Pilot
  ring section names: a period cut by a ``GRID_ORIGIN`` write, a period
  closed by an estimate below ``EST_MIN`` and a period released because the
  ring filled. Whether a period counts is decided when the reader opens it,
  and a period that leaves without waiting for its estimate (``PHASE_EN``
  clear, or no pilots) never counts. Each symbol counts when the reader sends
  it to the interpolator, so symbols later discarded when ``RUN`` falls count
  too, and so do those that leave unchanged because ``PHASE_EN`` was cleared
  after their period opened.

  Symbols lost in a flush count in ``RING_OVERFLOW`` one per cycle after the
  flush. ``CLEAR_COUNTERS`` does not cancel those still to be counted, so
  they count after the clear.

Register writes while in use
  ``STEP``, ``FREQ``, the gains, ``FREQ_TRIM``, ``EST_MIN``, ``LOCK_CFG``,
  the coefficients and ``CONTROL`` may be written while the loops run. Let
  cycle n be the cycle in which such a write takes effect (see Write
  packet). Every consumer reads the new value from cycle n on, and the table
  gives the step that uses it first. For the loops it also gives that
  step's cycle in the plan's count, in which cycle k emits the interpolant
  that completes a filter evaluation (plan, Loop delay).

  ================  ===========================================================
  Register          First use of the new value
  ================  ===========================================================
  STEP, FREQ        The NCO update of cycle n.
  gains             The loop filter's gain stage, for an error presented to
                    the filter in cycle n (k+11).
  FREQ_TRIM         The detector, for a frequency error registered at the end
                    of cycle n (k+10).
  coefficients      The band-edge filters, for an evaluation whose products
                    are formed in cycle n (k+6).
  EST_MIN           The magnitude check of a reference phase or slope whose
                    CORDIC job finishes in cycle n, and the lock detector's
                    check of a record that its walk reads back in cycle n.
  LOCK_CFG          ``PHASE_STEP`` in the lock detector's check of a record
                    read back in cycle n, and ``HISTORY`` in the walk set up at
                    a record write in cycle n.
  TIMING_LOOP       When set, the loop filter takes errors presented from
                    cycle n on. When cleared, its outputs read 0 from cycle
                    n+1, so the NCO update of cycle n still uses the old ones.
  CARRIER_LOOP      As ``TIMING_LOOP``, for the carrier loop.
  FINE_FREQ         The carrier loop filter takes the new source's errors and
                    gains from cycle n on. An error of the old source
                    presented in cycle n-1 is dropped, and the proportional
                    output reads 0 from cycle n+1 until the new source's
                    first error has passed the filter.
  DESC              The frame grid, which takes the push after the on-time
                    symbol that the derotator offers in cycle n. A frame that
                    starts in cycle n can therefore take it as a replacement,
                    and a frame that starts in cycle n+1 from the queue.
  GRID_ORIGIN       The frame grid, which moves after the on-time symbol that
                    the derotator offers in cycle n, so that symbol still
                    follows the old grid. The N symbols are counted from the
                    next one.
  ================  ===========================================================

  A 32-bit field takes effect word by word, so software that needs both words
  at once writes them in one packet, low word first, and accepts one cycle
  with the new low and old high word. Loop integrators are not cleared by
  such writes. The coefficients are written one word per beat, so an
  evaluation whose products are formed while a new set is being written uses
  old and new coefficients mixed. ``LAG`` is read only when the reader starts.

Run, capture and loops
----------------------

``CONTROL.RUN`` starts the loops. While it is 0 the NCOs, the sample-ring
writer and reader, the filters and the pilot ring are idle, their valid bits
are clear and the loop integrators are cleared. Setting it starts the writer
at once, from the pair on the ``adc_*`` pins in the cycle after the
``CONTROL`` beat is taken (one pair later when ``RUN`` ends a capture in
progress), and the reader starts once the writer is ``LAG`` pairs ahead.
Clearing it stops everything in the next cycle; symbols still in the pilot
ring are discarded.

``CONTROL.TIMING_LOOP`` and ``CONTROL.CARRIER_LOOP`` close the two loops.
``CONTROL.FINE_FREQ`` switches the carrier loop from the band-edge power
difference to the phase slope measured inside the reference blocks, with
``FINE_GAIN`` in place of ``CARRIER_GAIN`` and one update per reference
block. The band-edge detector pulls the carrier in from large offsets; its
result is biased by any tilt of the spectrum between the band edges and too
noisy for the unwrap of the reference phase, so software sets ``FINE_FREQ``
once the residual lies inside the slope's range (see the plan's Fine
frequency section). The integrator keeps its value across the switch, and
the proportional output is cleared at the switch.
With a loop open its filter output is 0, so the NCO runs at ``STEP`` or
``FREQ`` alone. ``CONTROL.PHASE_EN`` enables the reference-phase correction at
the output; with it clear, symbols leave with the carrier NCO's derotation
alone and the ring releases them without waiting for estimates.

Capture is allowed only while the loops are stopped. Writing ``CONTROL``
with ``CAPTURE`` set clears ``RUN`` (capture wins when both are set), sets
``STATUS.CAPTURE_BUSY`` and clears ``CAPTURE_DONE``. The writer then stores
256 pairs (512 samples), from the one on the pins in the cycle in which the
write takes effect, at ring addresses 0 to 255 and stops; ``CAPTURE_BUSY``
falls and ``CAPTURE_DONE`` rises. Only ``RUN`` ends a capture early, at once
and without ``CAPTURE_DONE``. A write with ``CAPTURE`` set during a capture
starts it again from address 0, and other ``CONTROL`` writes leave it
running.
The captured samples are read at ``CAPTURE``; reads while a capture is
busy return the words written so far and 0 or old data elsewhere (order free).

Frame grid and descriptors
--------------------------

The grid follows DVB-S2 physical-layer framing in on-time symbols: a header of
90 symbols, then S slots of 90 symbols, with a pilot block of 36 symbols after
every 16 slots if the frame has pilots, except after the last slot. A frame
descriptor gives S and the pilot flag. Descriptors wait in a four-entry queue.
At the start of each frame the grid takes the next descriptor; with the queue
empty it repeats the last one. A push to a full queue is dropped and sets
``STATUS.DESC_FULL`` until the next push that fits or until ``RUN`` falls,
which empties the queue.

Each descriptor carries a frame tag, the frame number modulo 16 counted from
the first frame after ``RUN`` (tag 0). A frame whose start finds no descriptor
of its tag at the head of the queue runs on the repeated one. A descriptor with
the tag of the frame in progress replaces that repeated descriptor while the
grid is still in the frame's header or in one of its first min(16, S) slots,
with S from the new descriptor, judged after the on-time symbol of the cycle
in which the write takes effect. The header decoder must therefore deliver
each descriptor so that its write takes effect before on-time symbol
90 + 90 min(16, S, S_r) of its frame, counting the first header symbol as 1,
where S_r is the slot count of the repeated descriptor. Every other descriptor
is queued, including one with the tag of a frame that took its descriptor
from the queue or whose repeated descriptor was already replaced, because
such a frame has none to replace. A queued descriptor is applied to the next
frame whose tag matches, and the descriptors behind it wait until then.

``GRID_ORIGIN`` places the grid: the on-time symbol N symbols after the write
starts a header. The write closes the open period at once (see Pilot ring).

Pilot ring
----------

On-time symbols, derotated by the carrier NCO, are written into the pilot ring
(2,048 symbols). A period is the span from the end of one reference block
(header or pilot block) to the end of the next. A symbol is read out only once
the estimate that closes its period is known, so that its phase can be
interpolated between the reference estimates on both sides. The estimates
wait in a four-entry queue. This holds for a period whose first symbol lies in
a frame with pilots or outside any frame, among the N symbols that a
``GRID_ORIGIN`` write of N places before its header. A period whose first
symbol lies in a frame without pilots passes: its symbols leave as soon as
they are stored, with the carrier NCO's derotation alone. A header that
``RUN`` or a ``GRID_ORIGIN`` write of 0 places lies in its own frame, so it
passes when that frame has no pilots (plan, Periods).

* A write of ``GRID_ORIGIN`` closes the open period at once. Its symbols are
  released with one estimate held on both sides and counted in
  ``HELD_RELEASES``. That estimate is the one that the reader took last from
  the queue before it opened the period (phase 0 if it took none since
  ``RUN``, and after a flush the last one taken before the flush). A header
  cut after its first 26 symbols still gives an estimate, which the reader
  takes from the queue without using it for the cut period. The ring stores
  symbols in pairs, so when the period was cut after an odd number of
  symbols its last symbol waits in the word register and leaves behind the
  next on-time symbol. With no further sample traffic it is not released.
* An estimate whose magnitude is below ``EST_MIN`` (a missing or corrupted
  reference) is replaced by the previous estimate (the first after ``RUN``
  keeps its own phase), and the period's symbols count in
  ``HELD_RELEASES``.
* If the ring fills before the closing estimate is known, the oldest period is
  released with the latest estimate held and counted in ``HELD_RELEASES``.
* If the ring is full because the output is stalled, a new symbol cannot be
  stored. The ring and the estimate queue are then flushed, the symbol already
  offered at ``sym_*`` stays offered, the grid keeps counting, and writing
  restarts at the next header. Every symbol lost counts in ``RING_OVERFLOW``.

The reader issues at most one ring read every two cycles, and consecutive
reads go to different banks. Under the base arbitration rule, a read that
meets a write on the same bank in one cycle waits one cycle and counts one in
``RING_STALLS``; the write always proceeds. The order of a read and a write to
different banks is free. A read never returns a word older than its last
write.

Bank arbitration
~~~~~~~~~~~~~~~~

The word register loads with the second symbol of a pair, and its write
request follows in the next cycle, for that cycle only. The word and its
address then stay in the word register for two cycles, because at most one
symbol arrives per cycle and the next word needs two more. A read request
stays up until it is granted and is low in the cycle after its grant. A read
and a write meet when both are requested in one cycle for the same bank,
which happens when the word read lies a multiple of four words behind the
word written.

The base design and the revised design (the functional ECO, sign-off level
``tcr_eco``) resolve a meeting differently. In the tables below, cycle n is
the cycle of the meeting and b its bank.

In the base design the write wins.

=====  ==============  =======  =======  ===============
Cycle  Bank b          Write    Read     ``RING_STALLS``
=====  ==============  =======  =======  ===============
n      enabled, write  granted  waits    rises by one
n+1    enabled, read   none     granted  unchanged
=====  ==============  =======  =======  ===============

In the revised design the read wins, and the write is held for one cycle in
the word register.

=====  ==============  =======  =======  ===============
Cycle  Bank b          Write    Read     ``RING_STALLS``
=====  ==============  =======  =======  ===============
n      enabled, read   held     granted  unchanged
n+1    enabled, write  granted  none     unchanged
=====  ==============  =======  =======  ===============

In the base design ``RING_STALLS`` therefore counts one for every meeting,
which is the extra cycle of the read. In the revised design every read is
granted in the cycle of its request and ``RING_STALLS`` stays 0. The counter
is still read, snapshotted and cleared like the others. A held word counts
as written one cycle later, but the reader never needs it that soon, because
it must first read the three words in between, at most one every two cycles.
Symbols leave in the same order and with the same values under both rules,
and only the cycle in which a symbol leaves may differ.

One cycle of hold always suffices:

* The word register and its address do not change in cycle n+1, so the held
  write stores the word that was requested in cycle n.
* A read is never requested in the cycle after its grant, so the held write
  meets no read in cycle n+1.
* The next write request comes in cycle n+2 at the earliest, because the next
  word needs two more symbols, so it never meets the held write.

Lock detector
-------------

At the end of each reference block the lock detector writes one record into
the loop-state RAM, at the block number modulo 64: word 0 the reference phase
(2^16 a turn), word 1 the reference magnitude, word 2 the mean timing error and
word 3 the mean frequency error over the period. It then walks the last
``LOCK_CFG.HISTORY`` records written since ``RUN`` rose. ``STATUS.LOCK`` is set
when every one of them has a magnitude of at least ``EST_MIN`` and a phase step
from its predecessor of at most ``LOCK_CFG.PHASE_STEP`` times 2^6 (the reset
value allows 90 degrees). Records from before ``RUN`` rose are never used.

* A period runs from one estimate to the next. The means are truncated toward
  zero, and are 0 when the period has no detector output.
* ``LOCK`` needs at least ``HISTORY`` records since ``RUN`` rose; the first of
  them has no step check, and a history of 0 sets ``LOCK`` at the first record.
* An estimate within 18 cycles of the previous one replaces that record, and a
  later one cancels a walk in progress. A read of ``LOCK_RAM`` while a record
  is written returns the old or the new record (order free).
* A read of a ``LOCK_RAM`` record that was never written since power-up
  returns an undefined word.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. While it is low and for two cycles after it rises, every control
register, counter, valid bit and handshake flop is cleared: ``cfg_in_ready``,
``cfg_out_valid``, ``sym_valid`` and ``sym_pilot`` are low, no configuration beat and no sample
is taken, and ``RUN`` is 0. Registers return to their reset values. A packet
cut by reset is lost in both directions. The first access is accepted in the
third cycle after ``rst_n`` rises.

The minimum reset length is three clock cycles with the clock running: two to
pass the synchronizer and one for the asynchronous clear to settle every
flop. Datapath registers without a reset and the SRAM contents are not
cleared; no output depends on them, because every stage carries a valid bit
that reset clears.
