Ajmer-TCR plan
==============

Ajmer-TCR recovers symbol timing and carrier frequency for one tuner of a
DVB-S/S2 demodulator. It takes two complex ADC samples per cycle at 135 MHz,
interpolates them onto a T/2 grid with a two-lane Farrow interpolator,
derotates them with a carrier NCO, and closes a timing loop and a carrier
frequency loop from one pair of band-edge filters. On-time symbols then wait
one reference period in the pilot ring, so that the phase measured on the
references on both sides can be interpolated across them before they leave.
The die carries two copies from one GDS, so the block is one hardened level
with no internal partitions. The ports and registers are in the Ajmer-TCR
interface document.

Data flow
---------

=====================  ==========================================================
Unit                   Function
=====================  ==========================================================
tcr_sample_ring        port registers, writer, lagged reader, capture read-back,
                       even and odd two-port banks, six-sample window
tcr_timing_nco         position accumulator, 0 to 2 strobes a cycle, base index and
                       10-bit fractional interval per lane
tcr_farrow             quadratic Farrow (alpha 0.5), two lanes, I and Q, two
                       multiply stages
tcr_carrier_nco        32-bit phase accumulator advanced per interpolant
tcr_sine_table         quarter-wave sine and cosine, both lanes
tcr_derotator          complex multiply for both lanes
tcr_band_edge          T/2 delay line, shared products, upper and lower sums
tcr_detector           timing error from the cross product, frequency error from
                       the power difference
tcr_loop_filter        proportional and integral filter with shift gains (two)
tcr_pilot_phase        frame grid, descriptor queue, fourth-power accumulation,
                       serial CORDIC, unwrap, estimate queue
tcr_pilot_ring         symbol pair packing, word register, four single-port banks,
                       reader, stall and overflow counters
tcr_pilot_arbiter      bank arbitration between writer and reader
tcr_phase_interp       linear phase between references, output derotation
tcr_lock_detect        per-block record into the loop-state RAM, history walk
tcr_symbol_out         output skid buffer
tcr_cfg                packet decoder, register file, status, read-back
=====================  ==========================================================

Number formats
--------------

All arithmetic is two's complement. "Round" means add half an output LSB
and take the floor (half rounds up). "Saturate" clips to the output range.
The reference model in ``model/`` is bit-exact to these rules and is the
authority where this section is terse.

Samples and window
  ADC samples are 10-bit integers. A sample-ring word holds one sample as
  ``{i[9:0], q[9:0]}`` in bits 19:0; bits 31:20 are masked on write. The
  window holds six samples, ``w[0]`` (oldest) to ``w[5]`` (newest), that is
  the last three pairs taken. The NCO position is measured in samples from
  ``w[2]``.

Timing NCO
  The position ``P`` is signed with 6 integer and 28 fraction bits (34 bits).
  The step is unsigned 4.28. In each cycle in which the window takes a pair:

  1. ``P = P - 2``;
  2. lane 0 emits if ``P < 2``, with base ``m0 = floor(P)`` and
     ``mu0 = P[27:18]``, then ``P = P + step``;
  3. lane 1 emits if ``P < 2`` (and lane 0 emitted), alike;
  4. ``P = P + c``, where ``c`` is the correction applied in this pair.

  Emitted positions lie in [-0.5, 2), so ``m`` is -1, 0 or 1 and the four
  points ``w[m+1]`` to ``w[m+4]`` lie in the window. The step in use is
  ``STEP`` plus the timing loop's integral, clamped to [1.25, 15]. The
  proportional corrections add into a correction accumulator whenever the
  loop filter updates; each taken pair applies at most half a sample of it
  (``c`` clamped to [-0.5, 0.5]) and leaves the rest for later pairs. So a
  stall of the sample stream cannot push the position out of the window.
  The update, including the clamp, closes in one cycle: the three candidate
  positions are formed in parallel and selected by the two compares. The
  emitted interpolants alternate between on-time and mid-symbol; the first
  after ``RUN`` is on-time.

Farrow interpolator
  With ``x(k) = w[m+2+k]`` for k = -1..2 and ``mu`` the 10-bit interval:

  * ``a = x(2) - x(1) - x(0) + x(-1)``, ``b = -x(2) + 3 x(1) - x(0) - x(-1)``
  * stage 1: ``s = round(a * mu / 2^8) + 4 b``
  * stage 2: ``y = saturate12(round(s * mu / 2^12) + 2 x(0))``

  The output is 12 bits with 1 fraction bit (ADC LSB units times 2). The
  interval of each lane is registered at the NCO and copied once for every
  multiplier group; synthesis keeps the copies.

Carrier NCO and sine table
  The phase is 32 bits (2^32 a turn). The frequency in use is ``FREQ`` plus
  the carrier loop's integral and proportional outputs. Lane 0 uses the phase,
  lane 1 the phase plus the frequency, and the next cycle starts k
  frequencies on, where k is the number of lanes emitted. The table index is
  the top 9 bits of the phase; its quadrant (bits 8:7) mirrors a 128-entry
  quarter table ``S(a) = round(2047 sin(2 pi (a + 0.5) / 512))``. Sine and
  cosine are 12-bit signed.

Derotator
  ``y = x (cos - j sin)``: ``yi = xi cos + xq sin``, ``yq = xq cos - xi sin``,
  then ``saturate12(round(sum / 2^11))``. Output format as the interpolant.

Band-edge filters
  The prototype ``p`` has ``BE_TAPS`` taps (odd, 5 to 11, planned 7),
  symmetric, stored as ``(BE_TAPS+1)/2`` coefficients of 12 bits with 11
  fraction bits. On the T/2 interpolants x:

  * upper: ``u = sum_k round(p[k] x[n-k] / 2^11) j^k``
  * lower: ``l = sum_k round(p[k] x[n-k] / 2^11) (-j)^k``

  The products are rounded per real part before the rotation, so both
  filters share them. Both sums are 17-bit, saturated to 16 bits. The
  filters are evaluated once per symbol, when the centre tap
  ``x[n-(BE_TAPS-1)/2]`` holds an on-time interpolant.

Detector
  ``et = saturate16(round(Im(u conj(l)) / 2^14))`` and
  ``ef = saturate16(round((|u|^2 - |l|^2) / 2^14)) - FREQ_TRIM``.

Loop filters
  On each detector output e: ``g = e * 2^16`` (32 bits); proportional
  ``prop = g >>> KP_SHIFT``; integral ``integ = saturate32(integ + (g >>> KI_SHIFT))``.
  The timing loop's proportional output goes into the correction
  accumulator and its integral adds to the step; the signs are those of the
  model, chosen so that both loops are stable. The carrier loop adds both
  outputs to the frequency.

Loop delay
----------

The loop gains assume at most 20 cycles from an NCO register update to the
NCO update that uses the error computed from the newest interpolant that it
produced. The wait for the next symbol strobe (at most one symbol) belongs to
the symbol-rate loop model and is not counted.

=========================================  ===========  ============
Stage                                      Timing loop  Carrier loop
=========================================  ===========  ============
NCO register to registered outputs         1            1
sine and cosine lookup                     in parallel  2
Farrow, two multiply stages                2            in parallel
derotator, multiply and sum                2            2
band-edge line, products, two adder stages 4            4
detector products and sums                 2            2
loop filter and output register            2            2
NCO update                                 1            1
Total (limit 20)                           14           14
=========================================  ===========  ============

Memories
--------

===============================  ================================  ==========================================
Instance                         Macro                             Use
===============================  ================================  ==========================================
u_sample_ring/u_bank_even        RM_IHPSG13_2P_256x32_c2_bm_bist   even samples, port A write, port B read
u_sample_ring/u_bank_odd         RM_IHPSG13_2P_256x32_c2_bm_bist   odd samples
u_pilot_ring/u_bank0 .. u_bank3  RM_IHPSG13_1P_256x48_c2_bm_bist   two symbols a word, banks on word address 1:0
u_lock_detect/u_state_ram        RM_IHPSG13_1P_64x64_c2_bm_bist    one loop-state record a reference block
===============================  ================================  ==========================================

Each wrapper ties ``*_DLY`` high and the BIST inputs low, and registers the
read data in flops placed at the macro's pins. Nothing stands between DOUT
and that register, because the access time at the slow corner (about 5.3 ns,
5.6 ns with the 5% derate) leaves about 1.3 ns of the 7.41 ns period.

Resets and modes
----------------

``rst_n`` clears every control register through ``tcr_reset_sync``. Datapath
registers carry no reset; every pipeline stage has a valid bit that reset and
``RUN`` low clear, so no output depends on the power-up contents of datapath
registers or SRAMs. In mode ``shift`` ``scan_en`` is 1, every clock gate passes
the clock and the synchronized reset is held inactive; in mode ``func``
``scan_en`` is 0.
