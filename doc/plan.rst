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

Size and freeze
---------------

The first synthesis of the full RTL replaced the plan's estimate of about 31,000 cells. At
the smallest prototype length, BE_TAPS = 5, the block synthesizes to 53,234 logic cells
(buffers and ties aside), against 55,016 at 7 taps, 56,469 at 9 and 58,273 at 11 (prototype
length record in runs/). The planned size is therefore about 53,000 logic cells at five taps.
The excess lies in the exact arithmetic of the interpolator, derotators, detector and
reference estimator, and nothing was padded or cut to move it.

The RTL was frozen at commit ebeaeda, with BE_TAPS = 5, and the outline with it. A change to
the RTL after the freeze needs a reason from a report, a review finding or a failing test,
and its commit names that reason. One change followed so far: review finding F1, in which
the SRAM wrappers' read registers were put behind clock gates (see Memories).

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
tcr_pilot_phase        frame grid, descriptor queue, scrambler, coherent reference
                       sums, serial CORDIC, phase slope, estimate queue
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
  ``w[2]``. The first two pairs taken after ``RUN`` only fill the window,
  and the NCO steps from the third, so every lane finds four written
  samples. With a pair in every cycle from ``RUN`` on, the window takes
  pair t ``LAG + 5`` cycles after the pin register takes it: the pin
  register, the writer, the reader's start ``LAG`` pairs behind, the read
  request, the two-cycle read and the window register.

Timing NCO
  The position ``P`` is signed with 6 integer and 28 fraction bits (34 bits)
  and is held at 2.0 while ``RUN`` is low. The step is unsigned 4.28. In
  each cycle in which the window takes a pair:

  1. ``P = P - 2``;
  2. lane 0 emits if ``P < 2``, with base ``m0 = floor(P)`` and
     ``mu0 = P[27:18]``, then ``P = P + step``;
  3. lane 1 emits if ``P < 2`` (and lane 0 emitted), alike;
  4. ``P = P + c``, where ``c`` is the correction applied in this pair.

  Emitted positions lie in [-0.5, 2), so ``m`` is -1, 0 or 1 and the four
  points ``w[m+1]`` to ``w[m+4]`` lie in the window. The step in use is
  ``STEP`` plus the timing loop's integral, clamped to [1.25, 15]. The
  proportional outputs add into a correction accumulator ``A`` (signed
  8.28, saturating) in the cycle in which the loop filter presents them.
  A taken pair applies ``c = clamp(A, -0.5, 0.5)``, counting an output
  presented in the same cycle, and leaves ``A - c`` for later pairs. When
  a cycle does both, c is clamped from the unsaturated sum of ``A`` and the
  output, and only ``A - c`` is saturated. A stall of the sample stream
  therefore cannot push the position out of the window. The update,
  including the clamp, closes in one cycle: the three candidate positions
  are formed in parallel and selected by the two compares. The emitted
  interpolants alternate between on-time and mid-symbol; the first after
  ``RUN`` is on-time.

Farrow interpolator
  With ``x(k) = w[m+2+k]`` for k = -1..2 and ``mu`` the 10-bit interval:

  * ``a = x(2) - x(1) - x(0) + x(-1)``, ``b = -x(2) + 3 x(1) - x(0) - x(-1)``
  * stage 1: ``s = round(a * mu / 2^8) + 4 b``
  * stage 2: ``y = saturate12(round(s * mu / 2^12) + 2 x(0))``

  The output is 12 bits with 1 fraction bit (ADC LSB units times 2). The
  interval of each lane is registered at the NCO and copied once for every
  multiplier group; synthesis keeps the copies.

Carrier NCO and sine table
  The phase is 32 bits (2^32 a turn) and starts at 0 when ``RUN`` rises.
  The frequency in use is ``FREQ`` plus the carrier loop's integral and
  proportional outputs. Lane 0 uses the phase, lane 1 the phase plus the
  frequency, and the next cycle starts k frequencies on, where k is the
  number of lanes emitted. The table index is the top 9 bits of the phase.
  With ``a`` its bits 6:0 and ``S(a) = round(2047 sin(2 pi (a + 0.5) / 512))``
  the 128-entry quarter table (``rtl/tcr_sine_rom.svh``), the quadrant in
  bits 8:7 gives (sin, cos) as (S(a), S(127-a)), (S(127-a), -S(a)),
  (-S(a), -S(127-a)) and (-S(127-a), S(a)) for quadrants 0 to 3. Sine and
  cosine are 12-bit signed.

Derotator
  ``y = x (cos - j sin)``: ``yi = xi cos + xq sin``, ``yq = xq cos - xi sin``,
  then ``saturate12(round(sum / 2^11))``. Output format as the interpolant.
  Each lane uses three products, ``cos (xi + xq)``, ``xq (cos - sin)`` and
  ``xi (cos + sin)``, with 13-bit sums. ``yi`` is the first minus the second
  and ``yq`` the first minus the third, both exact, so the result equals the
  four-product form.

Band-edge filters
  The prototype ``p`` has ``BE_TAPS`` taps (odd, 5 to 11, planned 7, built with 5),
  symmetric, stored as ``(BE_TAPS+1)/2`` coefficients of 12 bits with 11
  fraction bits. With ``c = (BE_TAPS-1)/2``, ``x[m]`` the on-time
  interpolant at the centre tap and ``x[m-d]`` the one d places before it,
  the two taps d places either side of the centre share one product:

  * ``s[0] = x[m]`` and ``s[d] = x[m-d] + (-1)^d x[m+d]`` for d = 1 to c,
    13 bits a part;
  * ``P[d] = round(p[c-d] s[d] / 2^11)``, rounded per real part, 14 bits;
  * upper: ``u = sum_d P[d] j^d``
  * lower: ``l = sum_d P[d] (-j)^d``

  Before rounding this is the filter ``sum_k p[k] x[n-k] j^(k-c)`` at +Rs/2
  and its image at -Rs/2, with ``x[n]`` the newest interpolant, because
  ``j^-d`` is ``j^d`` for even d and ``-j^d`` for odd d. The even terms
  therefore enter both filters alike and the odd terms with opposite
  signs. With ``E`` the sum of the even terms and ``jO`` that of the odd
  ones in u, ``u = E + jO`` and ``l = E - jO``, so both filters come from
  c + 1 complex products, that is ``BE_TAPS + 1`` real multipliers. The
  rotation is counted from the centre tap, so the sign of the timing error
  does not depend on ``BE_TAPS``. ``E`` and ``O`` fit in 15 bits a part and
  the sums, saturated to 16 bits, never exceed 22,528 in magnitude, so the
  saturation never acts. The filters are evaluated for every on-time
  interpolant ``x[m]`` with m >= c (all taps written since ``RUN``), in the
  cycle in which ``x[m+c]`` arrives. The four stages are the window select
  with the pre-add, the products, the partial sums ``E`` and ``O``, and the
  final sums.

Detector
  ``et = saturate16(round((ui lq - uq li) / 2^10))``, the imaginary part of
  ``conj(u) l``, and ``ef = saturate16(D - FREQ_TRIM)`` with
  ``D = saturate16(round((|u|^2 - |l|^2) / 2^10))``. ``et`` is positive
  when the interpolants are early and ``ef`` is positive when the derotated
  signal lies above zero frequency, so both loops add their outputs.

Loop filters
  On each detector output e: ``prop = (e * 2^16) >>> KP_SHIFT`` (32 bits).
  The integrator ``I`` has 48 bits,
  ``I = saturate48(I + ((e * 2^32) >>> KI_SHIFT))``, and its output is
  ``I[47:16]``. The 16 bits below the output keep the floor's bias out of
  the integral for KI_SHIFT above 16, which the carrier tracking gain
  needs. The timing loop's proportional output goes into ``A`` and its
  integral adds to the step, both in 2^-28 samples. The carrier loop adds
  both outputs to the frequency, in 2^-32 turn per interpolant. With a loop
  open its outputs are 0 and ``I`` is cleared.

Reference phase
  The phase is measured coherently on the known symbols of each reference.
  The frame grid gives every reference symbol z a rotation code q (2 bits),
  and the symbol is turned back to ``d = z (-j)^q``, that is (zi, zq),
  (zq, -zi), (-zi, -zq) or (-zq, zi) for q = 0 to 3, 13 bits a part.

  * In a pilot block q is the scrambling rotation R(i) of the symbol, with
    i counted from 0 at the first symbol after the header.
  * In a header only the 26 SOF symbols are used, because the PLS code is
    not known to the block. For SOF symbol n (from 0),
    ``q = ((n mod 2) + 2 b_n) mod 4``, where b_n is bit 25 - n of
    0x18D2E82: pi/2-BPSK turns odd symbols by a quarter and a one bit by a
    half.

  With m = 18 for a pilot block and m = 13 for a SOF:

  * ``A1`` and ``A2`` are the sums of d over the first and the last m
    symbols (17 bits a part), and ``A = A1 + A2`` (18 bits);
  * the vectoring CORDIC turns its input by a half turn when the real part
    is negative, then runs 14 iterations (i = 0 to 13) with arithmetic
    shifts by i and angles ``round(2^16 atan(2^-i) / (2 pi))``, in 25-bit
    registers. Its angle has 16 bits (2^16 a turn), and its magnitude
    ``x14`` carries the CORDIC gain of 1.6468;
  * the CORDIC takes A and gives psi and x14. The phase is
    ``r = (psi - 8192) mod 2^16``, because every turned reference symbol
    lies at pi/4, and the magnitude is ``saturate16(x14 >> 4)`` for a pilot
    block and ``saturate16(x14 >> 3)`` for a SOF;
  * the slope product is ``P = A2 conj(A1)``,
    ``Pi = A2i A1i + A2q A1q`` and ``Pq = A2q A1i - A2i A1q`` (35 bits),
    taken as ``saturate22(round(P / 2^12))`` a part;
  * the CORDIC takes P. Its angle, read as signed (``delta = wrap16``), gives
    ``slope_err = round(delta M / 2^12)`` with M = 1,820 for m = 18 and
    2,521 for m = 13, that is round(2^15 / m). slope_err has 16 bits and
    never exceeds 20,168. Its magnitude gives ``slope_mag`` with the shifts
    of the phase's magnitude, and the slope is valid when slope_mag is at
    least ``EST_MIN``;
  * the estimate holds a whole turn, so the unwrap
    ``phi = (phi_prev + wrap16(r - phi_prev)) mod 2^16`` is r itself and
    needs no adder. The half-turn wrap acts in the interpolation's D. An
    estimate whose magnitude is below ``EST_MIN`` takes ``phi_prev``,
    except the first after ``RUN``, which takes r.

  ``PHASE_EST`` reads phi. At the test signals' level a nominal reference
  gives a magnitude of about 1,900 (pilot block) or 2,740 (SOF) and a
  slope_mag of about 2,200.

Scrambler
  Four 18-bit registers follow ETSI EN 302 307-1, section 5.5.4. Bit j of a
  register holds sequence element i + j. ``xa`` and ``ya`` give z_n(i), and
  ``xb`` and ``yb`` give z_n(i + 131,072). Each step shifts a register
  right and enters ``x[0] ^ x[7]`` at bit 17 of an x register and
  ``y[0] ^ y[5] ^ y[7] ^ y[10]`` at bit 17 of a y register, and
  ``R = 2 (xb[0] ^ yb[0]) + (xa[0] ^ ya[0])``. At the first symbol after
  each header the registers load ``SCRAMBLE_A``, 0x3FFFF, ``SCRAMBLE_B``
  and 0x2FAA8 (the y state 131,072 steps on), and they step once for each
  on-time symbol of the frame, data and pilot blocks alike. Code n needs
  the x state n steps on in ``SCRAMBLE_A`` and n + 131,072 steps on in
  ``SCRAMBLE_B``. Code 0 gives 0x00001 and 0x01008, the reset values, and
  its first R values are 0, 1, 1, 1, 1, 3, 1, 3, 1, 3, 1, 3, 1, 3, 3, 3.

Phase interpolation
  The centre of a reference is ``c = start + (u - 1) / 2``, where u is the
  number of symbols measured (26 for a header, 36 for a pilot block), so
  2c and every span between centres are integers. Between references a and
  b, the symbols s after the end of a up to the end of b (a header ends
  with its 90th symbol) leave with the phase
  ``theta(s) = (phi_a * 2^16 + h (2 s - 2 c_a)) mod 2^32``, where
  ``L = c_b - c_a``, ``D = wrap16(phi_b - phi_a)`` and
  ``h = sign(D) floor((|D| 2^16 + L) / (2 L))``. Symbols up to the end of
  the first reference take that reference's phase. The symbols are
  derotated by theta with the sine table (index ``theta[31:23]``) and the
  derotator's arithmetic. A period whose first symbol lies in a frame
  without pilots leaves with the carrier NCO's derotation alone.

Prototype coefficients
  The prototype is the lowpass image of the RRC spectrum's slope across the
  roll-off band, ``cos(pi r d / 2) / (1 - (r d)^2)`` at ``d = k - c``
  interpolants for roll-off r, times a Hann window
  ``0.5 + 0.5 cos(pi d / (c + 1))``, scaled to 2047 at the centre. With so
  few taps the window sets most of the shape. The roll-off index follows
  the DVB-S2 RO field.

  =====  ========  ========================================
  Index  Roll-off  p[0] .. p[c] for BE_TAPS = 5, 7, 9, 11
  =====  ========  ========================================
  0      0.35      5: 456 1492 2047
                   7: 229 911 1698 2047
                   9: 120 541 1193 1799 2047
                   11: 61 313 783 1367 1856 2047
  1      0.25      5: 482 1513 2047
                   7: 262 965 1722 2047
                   9: 154 619 1263 1825 2047
                   11: 93 402 895 1447 1882 2047
  2      0.20      5: 493 1521 2047
                   7: 275 986 1731 2047
                   9: 168 650 1290 1834 2047
                   11: 108 439 940 1479 1892 2047
  =====  ========  ========================================

Loop gains and the band-edge frequency loop
  With the fourth-power estimate of the first plan, the unwrap held only
  while the carrier turned by less than pi/4 between reference centres, a
  residual below Rs/12,240. The coherent estimate of the Fine frequency
  section widens this to a half turn (Rs/3,070). The band-edge loop alone
  meets neither bound, for the reason below, so it only pulls the carrier
  in and the phase slope holds it.

  Both detector gains grow with the prototype length. Every prototype is
  scaled to 2047 at its centre, so a longer one sums more of the band edge,
  and the detector's products grow with the square of that sum. The same
  shifts would therefore give a wider loop at 9 and 11 taps, so the gains
  are set per BE_TAPS. At the test signals' level (a unit symbol is 256 ADC
  LSBs), roll-off 0.2 and noise-free QPSK the model gives:

  =======  ==================  ==================  ========================
  BE_TAPS  Timing gain Kt      Frequency gain Kf   Frequency error density
           (LSBs per symbol)   (LSBs per Rs)       d (Rs per square root
                                                   of a symbol)
  =======  ==================  ==================  ========================
  5        880                 4,270               0.26
  7        1,520               7,330               0.22
  9        2,280               11,030              0.195
  11       3,130               15,190              0.175
  =======  ==================  ==================  ========================

  Kf is the difference between the mean frequency errors of
  ``model/run_loops.py --taps N --timing-gain KP KI --carrier-open
  --offset=360e3 --symbols 20000 --settle 2000`` (timing gains of the table
  below) and of the same run with ``--offset=-360e3``, over 0.01 Rs.
  Kt and d come from the model's front end with both loops open: Kt from
  the mean timing error at timing offsets of plus and minus 0.02 symbol over
  20,000 symbols, and d from 1,024-symbol means over 300,000 symbols. Both
  gains scale alike, by 0.58, 1.50 and 2.06 to 2.07 at 5, 9 and 11 taps
  against 7, while d falls.

  The proportional path sets the timing loop's margin. Its gain a symbol is
  ``K = Kt 2^-(12 + KP_SHIFT) / sps``, with sps the samples per symbol (3.75
  at 72 Msym/s). At 72 Msym/s and roll-off 0.2 the loop oscillates near
  K = 0.10 (11 taps with 0x0B01, below). KP_SHIFT is therefore chosen
  per BE_TAPS so that K stays at or below the 7-tap value of 0.05, and
  KI_SHIFT is KP_SHIFT + 10, so that the integral keeps its ratio to the
  proportional path. At 11 taps 0x0C02 gives the 7-tap loop within 3%. At
  10 Msym/s K is 7.2 times lower and the loop delay is shorter in symbols,
  so the same setting serves every rate. Roll-off 0.2 is the hardest case:
  at 0.35 Kt is 1.4 times higher, but the timing error is smaller (0.012
  against 0.019 symbol rms at 7 taps).

  The frequency detector's self-noise sets how close the band-edge loop
  gets. Its integral gain a symbol is ``G = Kf 2^-(15 + KI_SHIFT)``, and
  the loop's frequency jitter is ``d sqrt(G/2) Rs``. Three standard
  deviations inside Rs/12,240 need KI_SHIFT 23 at 5 and 7 taps and 24 at 9
  and 11 taps (23 would give Rs/12,100 and Rs/11,500 there), a time
  constant ``1/G`` of 3.6e7 to 6.4e7 symbols. N symbols of averaging leave
  about ``d Rs / sqrt(N)``, so the band-edge loop alone brings the residual
  that far inside only after 4e7 to 9e7 symbols (0.6 to 1.3 s at
  72 Msym/s). It holds a residual that is inside the bound, and the
  acquisition gear pulls in a large offset to within its own jitter. The
  tracking gear is too slow for a closed-loop run of the model, so its
  setting rests on Kf and d. The acquisition gear holds at every length:
  its time constant falls from 3,900 symbols at 5 taps to 1,100 at 11, and
  its jitter rises only from about 210 to 270 kHz rms at 72 Msym/s, because
  d falls as Kf grows. Both leave the residual far inside the slope's range
  of 2.0 MHz, where ``FINE_FREQ`` takes over.

  ==========================  ==========  ==========  ==========  ==========
  Register setting            5 taps      7 taps      9 taps      11 taps
  ==========================  ==========  ==========  ==========  ==========
  TIMING_GAIN                 0x0B01      0x0B01      0x0C02      0x0C02
  CARRIER_GAIN, acquisition   0x090C      0x090C      0x090C      0x090C
  CARRIER_GAIN, tracking      0x1710      0x1710      0x1810      0x1810
  FINE_GAIN, pull-in          0x041F      0x041F      0x041F      0x041F
  FINE_GAIN, tracking         0x061F      0x061F      0x061F      0x061F
  ==========================  ==========  ==========  ==========  ==========

  0x0C02 is KP_SHIFT 2 and KI_SHIFT 12, and 0x1810 is KP_SHIFT 16 and
  KI_SHIFT 24. ``FINE_GAIN`` acts on the reference slope, whose gain does
  not depend on the prototype, and with these timing gains its noise is the
  same at every length (Fine frequency, Gain). The settings give:

  ========================================  ==============  ==============  ==============  ==============
  Figure                                    5 taps          7 taps          9 taps          11 taps
  ========================================  ==============  ==============  ==============  ==============
  timing K at 72 Msym/s                     0.029           0.049           0.037           0.051
  acquisition time constant (symbols)       3,900           2,300           1,500           1,100
  acquisition jitter, 72 Msym/s (kHz rms)   170 to 240      220 to 260      250 to 270      270 to 280
  tracking jitter, 3 sigma                  Rs/14,600       Rs/13,100       Rs/17,100       Rs/16,200
  timing settled, 72 Msym/s (symbols)       198 to 212      159 to 162      178 to 191      161
  timing settled, 10 Msym/s (symbols)       1,756 to 1,778  1,139 to 1,249  1,503 to 1,507  1,124 to 1,229
  step wander, 72 Msym/s (ppm rms)          22              35 to 36        24              33 to 34
  step wander, 10 Msym/s (ppm rms)          2.8             4.0 to 4.1      2.8 to 2.9      3.7 to 3.8
  span residual, 72 Msym/s (kHz)            10.8            11.9            10.0            11.6
  span residual, 10 Msym/s (kHz)            1.0             1.0             1.1             1.0
  largest phase step (degrees)              99              101             83              93
  decision errors                           0               0               0               0
  ========================================  ==============  ==============  ==============  ==============

  Each measured figure covers seeds 1 and 2 (``--seed``) of these runs of
  ``model/run_loops.py --taps N --timing-gain KP KI``, noise-free, from
  0.45 symbol and 30 ppm:

  * ``--offset 300e3 --symbols 30000 --fine 1500 --track 4800 --settle 6000``,
    which gives the settling and the step wander at 72 Msym/s, and the same
    with ``--rolloff 0.25``, ``--rolloff 0.35`` and ``--modulation 8psk``;
  * ``--offset 300e3 --symbols 60000 --fine 1500 --track 4800 --settle 10000``,
    and the same with ``--tilt 0.1``;
  * ``--offset 3e6 --symbols 30000 --fine 9000 --track 12200 --settle 15000``;
  * ``--rate 10e6 --offset 300e3 --symbols 40000 --fine 8000 --track 11300
    --settle 14000``, for the 10 Msym/s rows;
  * ``--offset 300e3 --symbols 200000 --settle 20000`` (band-edge only), for
    the acquisition jitter row alone, as the residual's standard deviation
    over symbols 100,000 to 200,000.

  The step wander is the step in use at each on-time strobe against the
  true step, after the ``--settle`` symbol, read from the run's trace
  (``run_loops.py`` does not print it). The time constants and the
  tracking jitter are computed from Kf and d. The span residual is the
  largest 1,535-symbol mean residual after the ``--settle`` symbol, and the
  phase step the largest between consecutive references. The residuals stay
  at about half of the bound at 72 Msym/s (23.5 kHz) and a third of it at
  10 Msym/s (3.26 kHz).

  With 0x0B01 at 11 taps K is 0.10 and the timing loop oscillates. In the
  first run the step then wanders by 110 to 118 ppm rms (up to 985 ppm),
  and at roll-off 0.2 and 0.25 the 100-symbol means of the timing error
  still leave 0.05 symbol after symbol 23,000. 10 of the 14 runs at
  72 Msym/s end with decision errors (1,265 in all), and the 3 MHz run
  with seed 2 leaves a residual of 28.0 kHz, above the bound, with 1,139
  of them. At 9 taps 0x0B01 gives K = 0.074. Those runs hold with no
  decision error, but the step wanders by 57 to 58 ppm rms in the first
  run, the span residual reaches 17.8 kHz (0.38 turn) and a phase step
  166 degrees, against the limit of 180.

  The detector gains grow with the square of the signal level. A signal at
  the ADC's full scale (peaks at 511 rather than 440) raises K by 1.35, to
  0.067 at 7 taps and 0.069 at 11, which is still below that 0.074.

Loop delay
----------

The loop gains assume at most 20 cycles from an NCO register update to the
NCO update that uses the error computed from the newest interpolant that it
produced. The wait for the next symbol strobe (at most one symbol) belongs to
the symbol-rate loop model and is not counted.

==========================================  ===========  ============
Stage                                       Timing loop  Carrier loop
==========================================  ===========  ============
NCO register to registered outputs          1            1
sine and cosine lookup                      in parallel  2
Farrow, two multiply stages                 2            in parallel
derotator, multiply and sum                 2            2
band-edge line, products, two adder stages  4            4
detector products and sums                  2            2
loop filter and output register             2            2
NCO update                                  1            1
Total (limit 20)                            14           14
==========================================  ===========  ============

The delay is exact, and the model uses it cycle by cycle. Let cycle k be
the cycle in which the NCO emits the interpolant that completes a filter
evaluation, that is ``x[m+c]`` for the on-time ``x[m]``. Its strobe, interval
and phase are registered at the end of cycle k, the Farrow output and the
sine and cosine at the end of k+2, the derotated interpolant at the end of
k+4, both filter sums at the end of k+8, ``et`` and ``ef`` at the end of
k+10 and the loop filter outputs at the end of k+12. In cycle k+13 the
timing NCO adds the proportional output to its correction accumulator and
may apply it to that cycle's pair, and the step and frequency in use
already hold the new integral and proportional values. The NCO registers
written at the end of cycle k+13 are the first to depend on that error.
Because two on-time interpolants are never emitted in one cycle, at most
one loop filter update arrives per cycle.

Fine frequency
--------------

The band-edge detector pulls the carrier in from large offsets, but it
cannot hold the residual inside the reference unwrap. Its self-noise leaves
about 210 to 270 kHz rms at 72 Msym/s with the acquisition gear (5 to 11
taps), and a tilt of the spectrum between the band edges biases it: the
model finds 130 LSBs of frequency error per dB of tilt, so 0.1 dB moves the
loop by about Rs/550 (roll-off 0.2, 7 taps). With ``CONTROL.FINE_FREQ``
set, the carrier loop filter takes slope_err instead, once for every
reference whose slope is valid, with the shifts of ``FINE_GAIN``. Setting
or clearing the bit clears the proportional output and keeps the
integrator. Errors of the old source that have not reached the integrator
at the switch are dropped, both the one in the loop filter's first stage
and those still in the detector or the estimator. The timing loop stays on
the band-edge detector.

In normal operation software starts the loops with the acquisition gear
and the timing gain of the prototype length (Loop gains), sets
``FINE_FREQ`` with ``FINE_GAIN`` 0x041F once the timing has settled and
the band-edge loop holds the residual well inside the slope's range, and
writes the tracking gain after two more references. At 72 Msym/s from
300 kHz the switch can come after 1,500 symbols; from 3 MHz, or from 300 kHz
at 10 Msym/s, the band-edge loop needs 8,000 to 9,000 symbols first.
These switch points hold at every BE_TAPS.

Slope range
  The centres of A1 and A2 lie m symbols apart, so the angle of P is
  2 pi m df plus noise, where df is the residual in turns per symbol, and
  slope_err is 2^19 df. The angle aliases beyond a half turn, so the range
  is ``|df| < 1/(2m)``: Rs/36 for a pilot block (2.0 MHz at 72 Msym/s, 278 kHz
  at 10 Msym/s) and Rs/26 for a SOF. Near a whole turn per half the half
  sums cancel and slope_mag falls below ``EST_MIN``, so such a block gives no
  update, and neither does a missing block.

Unwrap bound
  The estimates hold a whole turn, so the interpolation between two
  references is right while the carrier turns by less than a half turn
  between their centres. The longest span is 1,535 symbols, from the SOF
  centre of a header to the centre of the frame's first pilot block (1,476
  between pilot blocks, at most 1,530 from a header to the next one). The
  residual averaged over a span must therefore stay below
  Rs / (2 x 1,535) = Rs/3,070, which is 171 LSBs of slope_err, 23.5 kHz at
  72 Msym/s and 3.26 kHz at 10 Msym/s. Between pilot blocks the phase steps
  by 1,476 x 360 / 2^19 = 1.01 degrees per LSB of residual.

Gain
  An update adds ``slope_err 2^(16 - KI_SHIFT)`` to the frequency word, in
  2^-32 turn per interpolant, and the residual that it measured is
  ``slope_err 2^12`` of those units. The gain per update is therefore
  ``g = 2^(4 - KI_SHIFT)``, and KI_SHIFT 4 removes the measured residual at
  once. The proportional output is held until the next update, which only
  slows a frequency loop, so ``FINE_GAIN`` uses KP_SHIFT 31 (the
  proportional output is then 0 or -1). With a slope noise of sigma_e per
  update the residual's jitter is ``sigma_e sqrt(g / (2 - g))``. The model
  measures sigma_e of about 70 LSBs on the noise-free test signals, from
  the pulse's ISI because the block has no matched filter, and 980 LSBs at
  an Es/N0 of 1 dB (1.7 times that on a SOF). The ISI moves with the timing
  error, so sigma_e depends on the timing loop and not on the prototype:
  with the timing gains of the Loop gains table its runs at 72 Msym/s give
  53 to 84 LSBs at every BE_TAPS, and the same runs at 11 taps with 0x0B01
  give 80 to 191 LSBs. ``FINE_GAIN`` is therefore the same at every length.

  =========  =====  ========================================================
  FINE_GAIN  g      Use and residual jitter
  =========  =====  ========================================================
  0x041F     1      pull-in over the first two references, 70 LSBs
  0x061F     1/4    tracking without noise, 26 LSBs (3.6 kHz at 72 Msym/s)
  0x0C1F     1/256  tracking at 1 dB Es/N0, 43 LSBs (a quarter of the
                    bound), time constant 256 references
  =========  =====  ========================================================

  With 0x061F the phase steps between records by about 26 degrees rms, so
  the lock detector needs a step limit near half the unwrap bound
  (``LOCK_CFG`` phase step limit 0xFF, 89.6 degrees) rather than 22.5
  degrees.

Update timing
  The slope of a reference whose last measured symbol (the 26th of a
  header, the 36th of a pilot block) is strobed in cycle k reaches the NCOs
  as follows.

  ========================================  ============
  Stage                                     End of cycle
  ========================================  ============
  derotated on-time symbol                  k+4
  frame grid register, with q               k+5
  turned symbol d                           k+6
  half sums complete                        k+7
  products of P                             k+8
  P rounded and saturated                   k+9
  CORDIC loaded with P                      k+10
  last CORDIC iteration                     k+24
  slope_err and its valid bit               k+25
  loop filter output                        k+27
  ========================================  ============

  The NCO registers written at the end of cycle k+28 are the first to
  depend on the slope. The phase of the same reference may take the CORDIC
  after the slope, because its timing is outside the loop.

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

The read data register loads only in the cycle after a read of its own macro
(port B for the two-port banks). The macros' datasheet states DOUT after a
read, a write-through and a no-operation cycle, but not after a plain write,
nor port B's DOUT after a port A write to the address it read last. The
pilot-ring reader takes a bank's word some cycles after its read, and the
writer may write that bank in between, so a register that loaded every cycle
could take whatever DOUT shows after the write. Each wrapper therefore
registers its read request and clocks the read register through a clock gate
(``tcr_clock_gate``, passing the clock in shift mode), which keeps every gate
off the DOUT path. The sample ring and the lock detector use their read data
only in the cycle after it is registered, so they did not depend on it, but
take the same wrapper rule.

Resets and modes
----------------

``rst_n`` clears every control register through ``tcr_reset_sync``. Datapath
registers carry no reset; every pipeline stage has a valid bit that reset and
``RUN`` low clear, so no output depends on the power-up contents of datapath
registers or SRAMs. In mode ``shift`` ``scan_en`` is 1, every clock gate passes
the clock and the synchronized reset is held inactive; in mode ``func``
``scan_en`` is 0.

Pilot ring and phase interpolation
----------------------------------

The back end takes the on-time lane of the derotated stream, places the
frame grid on it, measures the phase and the phase slope of every header and
pilot block on its known symbols, holds the symbols in the pilot ring until
the estimate that closes their period is known, and derotates them by the
interpolated phase on the way out. The slope goes to the top's carrier error
select, which the carrier loop filter takes while ``FINE_FREQ`` is set.

=================  ==============================================================
Unit               Function in the back end
=================  ==============================================================
tcr_pilot_phase    on-time lane, grid and scrambler (``tcr_frame_grid``), turned
                   symbols, half sums, slope product, shared serial CORDIC
                   (``tcr_pilot_cordic``), slope error, estimate queue
tcr_pilot_ring     word register, four banks, period records, reader, credits,
                   flush and lost-symbol count
tcr_pilot_arbiter  bank arbitration between the word write and the read
tcr_phase_interp   period parameters (``tcr_phase_step``), phase accumulator,
                   sine table, three-multiplier derotation
tcr_symbol_out     eight-entry output queue, skid register and port registers
=================  ==============================================================

Frame grid
  The first on-time symbol after ``RUN`` rises starts the header of frame 0,
  unless a ``GRID_ORIGIN`` write comes first. Until a descriptor is taken the
  grid uses S = 360 without pilots. At a frame's first symbol the queue head
  is taken only if its tag equals the frame number modulo 16; otherwise the
  frame repeats the last descriptor and the queue is left as it is. A push
  whose tag equals that of the frame in progress replaces the repeated
  descriptor while the grid is still in the frame's header or in one of its
  first min(16, S_new) slots, judged after the symbol of the same cycle.
  Any other push is queued, including one with the tag of a frame that took
  its descriptor from the queue or whose repeated descriptor was already
  replaced, because such a frame has none to replace. S = 0 is taken as 1.
  Descriptors pushed while ``RUN`` is clear wait for the next run, and the
  queue and the last descriptor are cleared when ``RUN`` falls. A
  ``GRID_ORIGIN`` write acts after the symbol that the derotator offers in
  the same cycle, abandons the frame in progress and counts N symbols,
  outside any frame, to the new header. Origin writes while ``RUN`` is
  clear are ignored.

Periods
  A period ends after the last symbol of a header or pilot block, or at an
  origin write if it holds symbols (a cut). Its mode is set at its first
  symbol: it waits for its closing estimate when ``PHASE_EN`` is set and that
  symbol lies in a frame with pilots or outside any frame (among the N
  symbols that an origin write of N places before its header); otherwise it
  passes and leaves unchanged. A replacement descriptor does not change the mode of the open
  period. Periods are tagged modulo 16; tags and estimates follow the grid
  also while the ring drops symbols.

Estimator
  The grid gives every known symbol its rotation code, its half and a mark
  on the last one. The scrambler's four registers load at the last symbol of
  each header and step with every symbol of the frame body, in frames with
  and without pilots. The estimator then takes one stage a cycle: the turned
  symbol, the half sums, the four products of P together with the whole sum
  A, and P rounded and saturated. The CORDIC takes P in the next cycle and A
  in the cycle in which it finishes P. With the last known symbol of a
  reference at the grid output in cycle g, ``slope_valid`` and the new
  ``slope_err`` are registered at the end of cycle g + 19 and the estimate
  at the end of g + 34. A symbol strobed in cycle k reaches the grid output
  in cycle k + 6, so the slope meets the end of cycle k + 25 that the Fine
  frequency section sets. ``slope_valid`` is a one-cycle pulse, given only
  when the slope's magnitude is at least ``EST_MIN``, and ``slope_err`` holds
  its value until the next one.

  A reference whose known symbols are cut by an origin write gives neither
  an estimate nor a slope. A cut in the rest of a header leaves its SOF
  estimate standing, and that estimate carries the tag of the cut period.
  Two references whose last known symbols reach the grid fewer than 30
  cycles apart find the CORDIC busy with the first one's phase. This needs
  an origin write that starts a header at once and symbols in nearly every
  cycle. The second reference then gives no slope, and its phase follows
  the first one's.

Estimates
  ``est_valid`` carries the tag of the reference's period. The estimate
  queue holds four entries of phase, tag and the held flag (magnitude below
  ``EST_MIN``). An estimate that finds it full
  is dropped and flushes the ring. The reader takes an estimate off when it
  opens the period of that tag, and takes off every entry of an earlier
  period at once; the last entry taken is the left estimate of the next
  period.

Reader
  The reader works on the oldest period with a record (one record per
  closed period, four at most), or on the open period. It opens a period as
  follows:

  * pass mode, or ``PHASE_EN`` clear when the reader opens the period: the
    period passes, also from an open period as its symbols are written;
  * a cut period, a cut restart period included: the estimate that the
    reader took last before it opens the period is held on both sides
    (phase 0 if it took none since ``RUN``, and after a flush the last one
    taken before the flush). The period's own SOF estimate, which a cut in
    the rest of its header leaves standing, is taken off unused;
  * its estimate at the queue head: interpolated between the left estimate
    and this one, or with this estimate on both sides if it is held or if
    the period is the first after ``RUN``, a flush or a cut;
  * waiting, and the ring holds 2,016 symbols or more: the last estimate
    taken is held on both sides, and the open period streams as it fills.

  ``PHASE_EN`` also acts on each symbol as it enters the interpolator. With
  it clear the symbol leaves unchanged, and once it is set again the rest
  of the period leaves turned with the period's parameters, as if it had
  stayed set. A period that passes leaves unchanged throughout.

  Held releases count the symbols of cut periods, of periods closed by a
  held estimate and of periods released by the fill rule. For an
  interpolated period the reader gives the interpolator the distance 2L
  between the two centres in half symbols. It is twice the data symbols
  between the references plus 154 for a header or 36 for a pilot block on
  the left and 26 or 36 on the right, because a header is centred in its
  SOF. The first symbol lies 155 or 37 half symbols after the left centre.
  The period's parameters take 2 cycles for a pass or hold and 42 cycles for
  an interpolated period, before its first symbol may leave.

Overflow
  The ring flushes when a word finds no free slot (1,024 words written and
  not read), when a fifth record is due or when the estimate queue
  overflows. The symbols stored and not yet sent, and the one arriving, are
  lost, the queue is emptied, and writing restarts with the first symbol of
  the next header, which opens the restart period. Every on-time symbol in
  between is lost too. Symbols already sent to the interpolator, and the
  one offered at the port, still leave. Lost symbols are counted one a
  cycle from a pending count.

Ring memory
  A word holds symbol 2w in bits 23:0 and symbol 2w+1 in bits 47:24, each as
  ``{i, q}``. Word w lies in bank w[1:0] at address w[9:2]. The word
  register loads with the second symbol of a pair, the write request follows
  one cycle later, and the word register and its address stay unchanged for
  two cycles, because the next word needs two more symbols. The reader
  requests a word only after its write was granted, never in the cycle after
  a grant, and at most three words ahead of the symbol being sent, so a
  bank's read register is never reloaded before both its symbols have left.
  ``tcr_pilot_arbiter`` sees only the two requests and their banks and
  returns the bank enables and both grants; the committed word count follows
  the write grant. The revised rule (the read wins, the write waits one
  cycle in the word register) therefore changes that module alone.

Output
  The interpolator follows the Phase interpolation rule of the number
  formats; symbols that pass leave unchanged, not rotated by phase 0. The
  reader sends a symbol only against a free entry of the output queue
  (eight credits). ``sym_ready`` at the pin loads the port registers and the
  skid register; the output counters and the queue see only registered
  state.

================================================  ========
Latency                                           Cycles
================================================  ========
on-time symbol to the grid output                 1
last known symbol at the grid to ``slope_valid``  20
last known symbol at the grid to ``est_valid``    35
reader output to the port, ready high             6
passing symbol, derotator to the port             14 to 20
================================================  ========

The unit testbenches give the following at 72 Msym/s (one symbol in 1.875
cycles, ``sym_ready`` high, mixed frames): 535.8 symbols per 1,000 cycles
over whole periods and 11,503 ring read stalls for 200,000 symbols under the
base rule, none with the revised rule. Under S = 180 with output pauses the
ring reached 2,003 symbols with two estimates and three records waiting and
nothing lost or held. The estimator's testbench compares the phase,
magnitude, held flag, tag, slope and timing of about 100 references a run
with the reference model, and one back-end run compares every symbol that
has a closing estimate (75,036) with the model's interpolated output. The
cell counts of a first synthesis of each unit are estimates: about 10,800
for the estimator, 2,700 for the ring without its banks, 4,700 for the
interpolator and 1,100 for the output buffer.

Floorplan, clock and power
--------------------------

The outline was measured on the routed block at five prototype taps (run signoff-taps5, 56.24%)
and fixed at RTL freeze: standard cells (fill aside) and SRAMs over the core give 56%
utilization at a core of about 2.50 mm2, and the outline check holds it at 56.0% or below. The
figures below are from run release-1.7 (runs/release_1_7.rst). On the cell
grid (0.48 um sites, 3.78 um rows) we take 342 rows of 4,040 sites, which is 3:2 within 0.01%.
The margins are whole rows and sites, and leave the die 3:2 within 0.02%.

================  ================================  ============
Item              Size                              Area (um2)
================  ================================  ============
die               1,962.24 x 1,307.88 um            2,566,374
core              1,939.20 x 1,292.76 um            2,506,920
standard cells    fill and decap left out           877,206
SRAMs             seven macros                      526,422
utilization       cells and SRAMs over the core     55.99%
================  ================================  ============

The block is one level, so the flat timing of the routed block is its sign-off timing.

The macros stand where the architecture puts them, pins facing the logic: the sample ring
against the west edge at mid height with an 80 um channel, the pilot ring as a 2x2 block on
the north edge ending 200 um short of the east edge, and the loop-state RAM in the south-east
corner. Each has a 10 um halo in which no cell is placed. The ``adc_`` pins enter the sample
ring channel, the ``sym_`` pins lie beside the output strip, and the ``cfg_``, ``scan_``,
``rst_n`` and ``clk`` pins are on the south edge west of the loop-state RAM. Signals are
routed on Metal2 to Metal5, with the cell pins on Metal1.

Pins
  From release 1.4 every signal pin has a fixed place in the pin table ``flow/pin_table.tsv``,
  which ``scripts/pin_table.py`` writes from the edge orders below, and the floorplan places
  each pin from it. The table is the interface that the front end and the chip build against,
  and the integration notes carry a copy. Each pin is a 0.2 um wide rectangle reaching 0.72 um
  into the block, centred on a track of its layer (Metal3 every 0.42 um on the west and east
  edges, Metal2 every 0.48 um on the south edge, both tracks starting at the die's corner).
  Every bus keeps its bits together in order, bit 0 at the lower coordinate, and the pins of
  an edge stand two tracks apart.

  ==========  =================================================================  =====================
  Edge        Order from the lower coordinate                                    Places (um)
  ==========  =================================================================  =====================
  west        ``adc_i1``, ``adc_q1``, ``adc_valid``, ``adc_i0``, ``adc_q0``      y 636.72 to 670.32
  east        ``sym_ready``, ``sym_valid``, ``sym_pilot``, ``sym_i``, ``sym_q``  y 984.06 to 1,005.90
  south       ``scan_in``, ``scan_en``, ``scan_out``, ``rst_n``, the ``cfg_in``  x 1,100.16 to
              group (valid, first, last, data, ready), the ``cfg_out`` group     1,154.88
              (ready, valid, first, last, data)
  south       ``clk``                                                            x 981.12
  ==========  =================================================================  =====================

  The odd sample enters next to the odd bank below the sample ring channel and the even sample
  next to the even bank above it, with ``adc_valid``, which both writers take, between them.
  The symbol pins stand at the foot of the output strip, where the output buffer sits. The
  south group lies at the east end of its window, beside the configuration logic and the
  loop-state RAM, where the pin placer of earlier releases had put the ``cfg_`` pins. Each group
  stays inside its window of release 1.3: west between the sample banks' halos (y 623.67 to
  683.84 um), east beside the output strip (from y 982.38 um to the core's top), south west of
  the loop-state RAM's halo (x 455.92 to 1,155.92 um). The pin check holds the final DEF and the
  abstract of both revisions to the table exactly, and the floorplan check the placed and the
  final DEF.

Power grid
  VDD and VSS (with the SRAMs' VDDARRAY on VDD) run as follows.

  ==========  ===========  ======================================================
  Layer       Width        Use
  ==========  ===========  ======================================================
  Metal1      0.44 um      rails along every row
  Metal5      1.2 um       horizontal core straps, a VSS and VDD pair every
                           40 rows, each over a rail of its own net
  Metal5      2.0 um       horizontal straps every 20 um over each SRAM, joined
                           to its upright Metal4 supply pins
  TopMetal1   2.2 um       vertical straps every 75.6 um, the block's supply pins
  ==========  ===========  ======================================================

  The core Metal5 straps stay under 1.4 um because a wider Metal5 wire needs two cuts in each
  Via4, and the rail below has room for one cut every 4.8 um. TopMetal2 belongs to the chip.

Chip supply
  We assume a chip grid of horizontal TopMetal2 straps in which VDD and VSS alternate every
  100 um, so each net has a strap every 200 um, the first VDD strap 50 um above the die's
  bottom edge. The block is fed where these straps cross its TopMetal1 straps of the same
  net: 175 points for VDD and 156 for VSS. The static drop limit is 3% per rail. At the
  sustained workload (68.9 mW in the sign-off power check, run f1-reclose) VDD drops 1.43 mV
  (0.119%) and VSS 1.3 mV (0.108%).
  The chip's own drop down to its TopMetal2 comes on top of this figure.

Clock
  The clock pin is at the middle of the south edge. A ``buf_8`` root at the pin, which shows a
  chip's clock driver about 10 fF, drives the 646 um trunk straight up on Metal4 to six
  ``buf_8`` trunk buffers side by side at the core centre. The root and trunk buffers stand on
  the same sites on every placement, and the router holds the root net to Metal4, so the net is
  one straight wire on every layout. Its edge at the trunk buffers' inputs is set by the net's
  capacitance, the buffers' 48 fF among it, against the root's drive of about 540 ohm: where
  the route jogged through Metal5 on another placement its 20 ohm vias took the edge from 133
  to 158 ps, and one ``buf_16`` at the pin would load the chip's driver with 17.5 fF. Six
  8-strength trunk buffers load the root as three 16-strength ones did, and each drives one or
  two branches, where a 16-strength one drove four branches over 1,100 um of wire to a 150 ps
  edge. The branches are shared out so that the longest wire of any trunk buffer, taken as the
  box round the trunk and its branches, is the shortest possible with at most an even share of
  the branches on a buffer (two of the ten). A cut by place alone gave one buffer a branch on each side of the core centre,
  1,081 um of wire and a 176 ps edge.

  Below the trunk the tree has a designed top, which ``flow/cts.tcl`` builds from the placed
  sinks. A free register counts one and a gate counts its registers. The load is cut into eight
  regions of equal weight, each with a branch buffer, and each region into two with a node
  buffer. In a node's region the free registers are cut into taps of at most 160, cut again
  where a tap would span an SRAM, and the tree builder builds below every tap in one run from
  the port, with buffers only. No net of the top enters a channel between SRAMs. The pilot
  ring channel's registers and SRAM clock pins are fed by a tap at each of its two mouths, the
  half on each side of the gap between the banks from its own mouth, and the channel's gates
  by a node at the same mouth. The sample ring channel's registers get a tap at its east mouth,
  and its gates a node there. Every other buffer of the top stands at its loads' centre, moved
  clear of the macros, their halos and the two groups of banks with their channels, and a
  branch stands at most 650 um from the trunk. The top's nets are routed at double width and
  spacing.

  The fan-out limit of 8 sets the depth. A node drives its taps and its region's clock gates,
  and each gate drives a tree of its own built by location, a root buffer beside the gate and
  leaves of at most eight registers, so a gated register is seven cells from the port (root,
  trunk, branch, node, gate, root buffer, leaf). The 15 gates with more than 64 registers need
  a level of buffers above their leaves and are driven from their branch instead. A free
  register sits eight cells from the port. The tree holds no inverter. ``scan_en`` and the
  synchronized reset each have a buffer tree of their own, built by location once the clock
  cells are legal, with at most 8 loads a cell, the leaves and the level above them cut at the
  SRAMs, and kept from later repairs.

  Balance. The script pads taps, gates and SRAM clock pins on placed estimates as the tree is
  built, and the timing repair on the routed block balances the tree again on the extracted
  wires (``flow/clock_balance.tcl``), once before its repair and once on the second pass. Every
  sink is measured, and the spread is closed from both ends, one net of leaves at a time: the
  leaves of the latest sinks are made stronger together (a stronger leaf loads the cell above
  it and delays its siblings), those of the earliest weaker, or their driver gets a pad, and a
  pad ahead of the latest sinks comes out. A change is kept where it moves its own sinks toward
  the middle while the latest sink moves no later and the earliest no earlier (within 3 ps,
  the timer's own spread between incremental updates), and every leaf's edge stays under
  135 ps. A gate's tree root that loads the gate's output past that edge is made weaker first.
  Pads are paid for in area and give no hold credit. Hold cells are counted by the class of the
  endpoint they serve (``make hold-cells``).

  Clock layers. Clock nets above the leaves are routed on Metal4 and Metal5, the root net on
  Metal4 alone, and the leaves on the signal layers. Each macro side without pins gets a
  routing blockage over its halo on the clock layer that runs along it (Metal4 on the west and
  east sides, Metal5 on the south and north), so that no clock net above the leaves runs in a
  halo, while signals keep Metal2 and Metal3 there. The gap between two pilot ring banks stays
  open for the ring's signals.

  =====================================  ============  ==============
  Figure, slow corner                    Budget        Routed block
  =====================================  ============  ==============
  insertion delay, latest sink           1.5 ns        1.432 ns
  skew over all sinks                    300 ps        139 ps
  slew at any tree pin, every corner     150 ps        142 ps
  trunk buffers' inputs, every corner    140 ps        136 ps
  worst gate enable, setup and hold      met           +1.805 and +0.296 ns
  =====================================  ============  ==============

  The figures are from run release-1.7. They are read by ``make check-clock`` with derates as
  the constraints set them, on each corner's parasitics as sign-off scales them, in both modes
  at the slow, typical and fast corners. The base aims at 1.49 ns, since a revision's frozen
  tree may read a little later. ``make clock-variants`` lays the same netlist out again at
  placement densities 0.89 and 0.88 and holds both to the same clock items, skew to 300 ps,
  and to the clock analysis and the route overflow check. ``make signoff`` runs it beside the
  two levels. ``make clock-analysis`` gives the tree stage by stage, its wire by layer and class
  of net, and its top, taps and pads against the macros and their halos.

Timing picture
  Sign-off extracts the routed block once and times the slow corner with 12% more wire
  capacitance than the extraction's nominal figure and the fast corner with 12% less. The flow
  does the same from the routed stage on (``extract_scene_parasitics`` in ``flow/setup.tcl``):
  it extracts with the same rules and via resistance, and reads each scene's own scaled copy.
  Before routing, the slow corner's wire estimate carries the same 12%. From the tree on, each
  mode and corner is a mode of its own whose port budgets count from the register picked at that
  corner alone, as sign-off picks it, and output budgets are written against the clock edge
  with that register's arrival, because the router's timer takes a reference register as a
  capturing clock. The worst 20 endpoints of each mode and every output port then agree with
  sign-off within 30 ps, most within 1 ps (``runs/timing_correlation.rst``).

Data transitions
  Data nets are held to 0.5 ns edges in both modes at every corner. The kit's Liberty allows
  2.5 ns at the slow corner, its last table point, which bounds nothing at a 7.41 ns period.
  A slow edge costs the receiver: a ``nand2_1`` at 23 fF falls in 0.24 ns after a 0.10 ns
  input, in 0.47 ns after 0.64 ns and in 0.63 ns after 1.26 ns, and the setup time of
  ``sdfrbpq_1`` grows from 0.32 ns to 0.49 ns at a 0.52 ns edge and 0.61 ns at 1.26 ns. The
  SRAM inputs are characterized only up to 0.595 ns. At 0.5 ns each stage stays within about
  0.18 ns of its sharp-edge delay and a flop's setup within 0.17 ns, and an ``a22oi_1`` may
  drive about 37 fF before repair must size it up or buffer its net. The limit is set on the
  clock's data paths, so tie nets, which never switch, keep the Liberty's limit.

Clock gating and power
----------------------

Release 1.0 draws 68.9 mW at the sustained 72 Msym/s workload (sign-off power check, mode
``func``, typical corner). We rebuilt it from its commit and broke that figure down with the
check's own instance table and activity (run r1.0-power, ``scripts/power_groups.py``).

===============  =======  ==========================================================
Kind             mW       Where it goes
===============  =======  ==========================================================
registers        26.8     5,393 flops; 2,808 are enable flops that take every edge
clock network    12.7     tree buffers and the 27 gates
SRAMs            15.3     the two sample banks 14.5, written and read in every cycle
other logic      14.1     datapath, including the hold multiplexers
===============  =======  ==========================================================

Of the registers, 2,236 sat behind the 27 gates and drew little. The enable flops on the free
clock were the target: 1,540 of them in groups of 8 bits or more, 9.1 mW of flop power and
3.6 mW of leaf buffer power shared over them. By unit these were the pilot ring (358 bits,
1.9 mW), ``tcr_cfg`` (250, 1.4 mW), the output queue (249, 1.3 mW), the sample ring (138,
1.3 mW), the phase interpolator (206, 1.1 mW), the frame grid (113, 0.6 mW), the two loop
filters (160, 0.9 mW) and the two NCOs (66, 0.5 mW). A register behind a closed gate draws
about 0.02 uW, an idle one on a free clock about 1.5 uW.

How often each group loads was read at the enable pins of its new gate in the gating trial
(run gating-trial), since a gating-only gate's enable is exactly the old load condition.

Gating rule
  Every register group of 8 bits or more that holds its value sits behind a
  ``tcr_clock_gate`` whose enable is its load condition, so that the change is a pure enable
  and is proved equal to release 1.0 register by register (``make equiv-release``, with each
  new gate taken as its registers' enable). Enables come from registers or a few gates after
  them. A group keeps its hold multiplexer when it is narrower than 8 bits, when it loads in
  nearly every cycle at the workload, or when its load condition comes late.

Gates added in release 1.1
  ===========================  =====  =====  =============================================
  Unit                         Gates  Bits   Groups and measured load duty
  ===========================  =====  =====  =============================================
  ``tcr_cfg``                  10     258    six status counters (0 to 0.47), decoder
                                             address, read-back generator, RAM read
                                             addresses, response register (under 0.02)
  ``tcr_frame_grid``           4      58     position (0.53), slot, countdown, frame count
  loop filters (two)           4      160    integrator and proportional term (0.50 timing,
                                             0.04 carrier)
  ``tcr_phase_interp``         6      209    input stage (0.47), period step, divider
                                             registers (under 0.02)
  ``tcr_symbol_out``           8      200    one gate per queue entry (0.06 each)
  second interpolator lane     5      211    Farrow stage 1 and output, sine index,
                                             derotator products and output (0.07)
  ===========================  =====  =====  =============================================

Groups that keep their multiplexer
  ========================================  =====  ===========================================
  Group                                     Bits   Reason
  ========================================  =====  ===========================================
  timing NCO position                       34     one-cycle NCO update, loads in every taken
                                                   pair
  carrier NCO phase                         32     advances on the NCO's strobe of the same
                                                   cycle
  sample window                             120    loads with every pair (adc_valid 0.94)
  sample ring write and read pointers       18     load with every pair (0.94)
  band-edge line valid and on-time bits     8      part of the delay line, every arrival
  pilot ring words, records, commands,      363    load conditions end in 11- and 12-bit
  counters and output registers                    subtract-and-compare terms (flush, emit,
                                                   record push), 1.05 to 2.6 ns of slack at
                                                   release 1.0
  frame descriptors and slots               66     enqueue and replace come through a 9-bit
                                                   increment and compares, late in the cycle
  reference phase estimate                  16     loads after a 16-bit magnitude compare
  output skid and port registers            50     enable comes from the ``sym_ready`` pin
  ========================================  =====  ===========================================

  The lock detector's registers stay on its one existing gate (open in half the cycles).
  Finer gates there saved about 0.1 mW in the gating trial and left the register-by-register
  proof without an answer, because a register moved from one gate to another.

Idle interpolator lane
  The second lane carries an interpolant in 6.7% of cycles at 72 Msym/s. Its stage-1 operands
  are selected by the registered valid and base bits of the lane and are zero while it is
  idle, and its later registers load behind gates on their own stage's valid bit. Its
  multipliers and the derotator's second lane then stand still. No stage is added, so the
  loop delays stay 14 and 14, and every value that is used with its valid bit is unchanged.
  The front unit run ``lane1_idle`` counts bit changes on the lane's multiplier inputs in
  idle cycles (none allowed) and edges of each lane gate against its valid cycles.

Expected and measured recovery
  =============================  ==========  =============================================
  Change                         Power (mW)  Run
  =============================  ==========  =============================================
  release 1.0                    68.9        r1.0-power
  gating only, as proved         62.7        gating-trial (lock detector split included)
  and the idle lane held         56.6        lane-trial
  release 1.1                    57.8        release-1.1 (57.9 for tcr_eco)
  =============================  ==========  =============================================

  The target is at most 62.0 mW at both levels, a goal in each sign-off configuration.

Outline and utilization
  The outline stays as fixed at RTL freeze. The multiplexers that the gates replace free
  cell area, so utilization falls below the freeze figure of 56.2% (55.72% in
  release 1.1). The outline check therefore holds the die and core to the freeze and reports
  utilization against the freeze figure rather than a band.

Spare cells and metal-only changes
----------------------------------

Both revisions ship from one set of base layers, so that a change that comes after the base
masks have gone out is made in metal alone. The base therefore carries spare cells across the
core and a larger pool beside the pilot ring arbiter, and the revised arbitration rule is a
metal-only change of the base (section Functional ECO).

Spare groups
  A group holds the kinds that a small fix maps to, one scan flop and the tie cells for all
  their inputs (at most 8 loads a tie cell).

  ========================  =====  ===========================================
  Cell                      Count  Use
  ========================  =====  ===========================================
  ``nand2_1``, ``nor2_1``   2, 2   any function, with the inverters
  ``inv_1``                 2      polarity, and two-stage buffers
  ``buf_1``                 1      a weak repeater
  ``mux2_1``                1      a select or a hold path
  ``a21oi_1``, ``o21ai_1``  1, 1   and-or and or-and terms
  ``xor2_1``                1      compares and counters
  ``sdfrbpq_1``             1      one register
  ``tielo``                 3      inputs of the group
  ========================  =====  ===========================================

  Groups stand on a grid of 200 um pitch over the standard-cell area, skipping the macros and
  their halos, and one more stands in each macro channel: between the sample banks, in the
  pilot ring channel and at its west and east mouths. Where a register is still farther than
  150 um from every group, the registers so left are clustered and a group is centred on each
  cluster. Groups are placed by query after global placement and legalized with the rest.

Arbiter pool
  The pool stands in the pilot ring channel beside ``tcr_pilot_arbiter``, where the
  release 1.1 revision placed its cells. It holds at least twice what that revision took,
  patch and repair together, in the kinds and strengths that it used, and one group's
  ``buf_1``, ``mux2_1`` and ``xor2_1``, so that it also counts as the channel's group.

  ==============================================  ===================  =====
  Kind                                            Release 1.1 ECO      Pool
  ==============================================  ===================  =====
  ``inv_1``                                       10                   20
  ``nor2_1``                                      3                    6
  ``a22oi_1``, ``and2_1``, ``nor2b_1``            2 each               4 each
  ``a21o_1``, ``a21oi_1``, ``nand2_1``,           1 each               2 each
  ``nand2b_1``, ``nand3b_1``, ``o21ai_1``
  ``buf_4``                                       9 (repair)           18
  ``buf_2``                                       4 resized cells      4
  ``dlygate4sd3_1``, ``sd2_1``, ``sd1_1``         hold on SRAM inputs  4, 2, 2
  ``sdfrbpq_1``, within 100 um of the arbiter     1                    4
  ==============================================  ===================  =====

Spare flops
  Each spare flop is on the ungated clock, so the tree builder takes it as a sink and no gate
  can stop its clock. Its D is tied low and its reset pin is on the synchronized reset, so it
  clears to 0 and holds 0, and ``shift`` mode holds it out of reset as it does every flop. It
  is stitched into the scan chains before they are balanced. A flop that a revision takes is
  therefore already a tree sink, a reset load and a chain member, and only its D and Q are
  wired.

Spare gates
  Spare gates are made with their inputs tied and are kept from repair. The base nets that the
  revised arbitration reads (the pilot ring's request, word and commit registers and the
  arbiter's own nets) keep at most 6 loads, so that the revision's taps stay within the
  fan-out limit of 8.

Size
  ==========================================  ======  ==========  ================
  Item                                        Cells   Area (um2)  Core share
  ==========================================  ======  ==========  ================
  one group                                   15      183         --
  grid, channel and reach groups              915     11,218      0.45%
  arbiter pool (counts as a group)            104     1,187       0.05%
  all spare cells                             1,019   12,405      0.49%
  ==========================================  ======  ==========  ================

  Of the 61 groups, 40 stand on the grid (10 by 6 points, 194 by 215 um), 4 in the macro
  channels and mouths, and 17 where registers along the macro edges were still beyond 150 um
  of a group; every register is then within 144 um of one. The figures are from the spare
  cells' first full build; the release record gives those of the released base. Release 1.1
  used 55.72% of the core, so the spares alone would bring it to about 56.2%, the freeze
  figure, and the outline check reports the routed figure against it.

Metal-only revision
  The revision adds, removes, moves and resizes no cell, and its sign-off holds the base
  layers frozen with the ports, tree, pins, pin order and outline. From the patch that
  ``scripts/eco_cones.py`` works out, ``flow/eco.tcl`` assigns every new gate to a free
  spare of its own cell, gate by gate from the one with the most placed neighbours, taking
  the spare with the shortest wires to those neighbours, to the pins that move onto its
  output and to the nearest copy of each base net that it reads. A base net's copies are the
  nets of its buffer and inverter tree behind an even number of inverters, and a new pin
  reads the nearest one with room under the fan-out limit. A wire between the two sides of
  an SRAM counts the detour round the SRAM's nearer end. A refinement pass then moves each
  gate to a free spare with shorter wires until none moves. Where no spare of the kind lies
  within 150 um of the median of the neighbours, the gate is built from spare kinds
  (``xnor2`` as ``xor2`` and ``inv``, ``nand3`` as two ``nand2`` and an ``inv``, ``nand3b``
  as ``inv`` and ``nand3``, a stronger size as its ``_1``). The new register takes a free
  pool flop, whose clock and reset must come from the same sources as the revised
  register's, and only its D is wired. Constants go to tie nets with room, and dead gates
  stay in place with their inputs on tie nets. The script stops before any edit when it would
  need a cell that the base lacks. Only the touched nets are routed again.

  The ECO's timing is read on the sign-off corners' parasitics and repaired only with spares
  and with the buffers that the ECO left dead: on each failing path the slowest stage that an
  ECO net drives gets a buffer near its driver, a stronger kind favoured over a nearer weak
  one, or where none is in reach a clone takes the far half of its loads; a net over the slew
  or load limit gets one buffer on the side of its loads; and a spare delay cell pads a hold
  pin. A round that makes setup worse is taken back. A revision that still misses stops, so
  that no missing revision reaches sign-off as a finished one.

Area recovery
-------------

Release 1.2 filled 57.39% of the outline that was fixed at RTL freeze for 56%. At 56.0% the
standard cells may take 877,453 um2 (core 2,506,920 um2, SRAMs 526,422 um2), so release 1.3
takes at least 34,971 um2 out of the base with the RTL, the function, the outline, every limit
and the spare-cell rules unchanged. ``make area-breakdown`` reads the stage databases of a
build and gives the cell area by stage and cause, and ``runs/area_recovery.rst`` holds it for
releases 1.1, 1.2 and 1.3. The recovery is made at the causes it found.

Constant nets
  Flops without a reset have their reset pin tied high, and the SRAMs have 1,368 tied inputs.
  Placement's repair gave every tied SRAM pin a tie cell of its own and buffered the one tie
  cell on some 4,000 reset pins through a tree of over 700 buffers. After that repair the flow
  removes the repeaters behind every tie cell and groups the tied pins by place, at most 8 to a
  tie cell (the fan-out limit), and keeps those nets from later repairs.

Scan enable and reset trees
  Each leaf buffer is the smallest that keeps its edge under 0.4 ns at the slow corner at its
  load: the pins' capacitance and twice the half-perimeter of its net at the slow corner's wire
  capacitance. A leaf whose loads lie on both sides of an SRAM is split there. Nets above the
  leaves are sized the same way while they span less than 500 um; the longer ones keep 8- and
  16-strength cells, since their far ends slow with the wire alone. The root buffer stands at
  the source, the ``scan_en`` pin or the synchronizer, and drives the top cells over one kept
  net, so a top cell farther than 700 um from it stands nearer, with a 16-strength cell. A top
  cell of the reset tree at its loads' centre in the pilot ring channel, 1,294 um from the
  root, gave the root net 2,650 um and that cell a 0.51 ns edge. The clock check measures
  every pin of both trees against the 0.5 ns data transition limit at each corner.

Placement density
  Global placement aims at a local density of 0.90 (0.60 in release 1.2, 0.85 in release 1.3).
  The shorter wires need less electrical repair. At 0.90 the global route leaves 4 gcell edges
  of Metal2 one track over their adjusted capacity, with free tracks, and detailed routing
  ends clean.

Setup margin after the tree
  From release 1.4 the repair after the clock tree aims at 0.10 ns of setup slack on placed
  estimates (0.30 ns before). The routed extraction has read the worst slack at or above the
  placed estimate on every layout measured, and the routed recovery spends all slack over its
  own 0.10 ns margin, so a larger margin only buys sizing that the recovery cannot take back.

Routed area recovery
  On the routed block the extracted wires show the slack that placement and repair left on
  paths that had met. Cells on those paths are sized down for area until the slack is spent,
  hold and setup are then repaired to the routed margins (0.05 ns and 0.10 ns), and the
  touched nets are routed again. The block is then extracted once more, and a net over a slew
  or load limit, or a path under the routed setup margin, is repaired and routed a second
  time. The pilot ring keeps its sizes, because the metal-only revision adds logic on its
  paths.

What was measured and not kept: synthesis at higher effort or with the data transition limit
(smaller netlists that placement's repair then buffered more), cheaper timing in placement,
placement without the placer's own repair, and repairs without 2-strength flops. None of them
lowered the routed area (``runs/release_1_3.rst``).

Functional ECO
--------------

The revised design changes one rule of the pilot ring. When the reader and the writer want the
same bank in one cycle, the read now proceeds and the write is held one cycle, so reads never
wait and ``RING_STALLS`` stays 0. The interface document gives both rules cycle by cycle. The
base RTL, scripts and tests stay as they are, and ``make`` still rebuilds the base. The change
is a patch in ``eco/`` (``tcr_pilot_arbiter``, and a testbench line that requires zero stalls),
which ``make eco-sources`` applies to a copy of the sources under the build folder.

The patched arbiter gains one flop, ``write_held``, set by a meeting and read in the next cycle.
The ring's word register already holds each word for two cycles, so it needs no change. The
stall output becomes a constant 0. Its counter in ``tcr_cfg`` stays in the layout with the
increment tied low, which keeps it at 0 and equal to the patched RTL.

``flow/eco.tcl`` makes the change on the base's routed database in metal alone. The patched RTL
is synthesized as the base is, and ``scripts/eco_cones.py`` matches the fan-in cones that differ
from the base netlist, proves each match, and lists the new cells, the base pins that move onto
them and the base cells left dead. Every new gate takes a free spare of its own cell or of the
kinds of an equivalent, and ``write_held`` takes a free flop of the arbiter pool, which is
already a sink of an ungated leaf and a member of its scan chain, so the revision adds no clock
sink and no chain position. Dead gates stay in place with their inputs tied. Only the touched
nets are routed again, and timing is repaired with spares alone (section Spare cells and
metal-only changes). The revised design's sign-off checks the ports, pins and pin order, the
outline, the clock tree and the base layers against the base's final DEF, and counts the cells
added and moved. Its clock check holds every spare flop on an ungated leaf, every leaf at 8 sinks or fewer,
and the revision's clock sinks equal to the base's.

The revision that ships has these figures in run release-1.8 (``runs/release_1_8.rst``):

=====================================  =============================  ===============================
Item                                   Limit                          Revised design
=====================================  =============================  ===============================
cells added                            150                            0
cells moved                            300                            0
cells removed                          --                             0, 78 dead gates tied off
new cells of the patch                 --                             60, on 74 spares
spares for clones                      --                             6
cells of the timing repair             --                             21, 2 of them dead base buffers
base pins moved                        --                             79
nets routed again                      --                             305 (sign-off's count)
new flops                              on existing leaves and chains  1, a pool flop
masks of the revision                  metal and via only             Metal2 to 5, Via1 to 4
ring read stalls, sustained run        0                              0
=====================================  =============================  ===============================

Of the 60 new cells, 14 gates are built from two spare kinds each and 2 ``nor2b_2`` take a
``nor2b_1``. The clones split loads under the fan-out limit. The timing repair took 15 buffers
for setup, 5 for edges and 1 delay cell for hold.
