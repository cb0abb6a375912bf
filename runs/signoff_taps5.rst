Sign-off of the five-tap block at its measured outline
======================================================

This run takes the RTL with BE_TAPS = 5 and the reset output pilot flag through synthesis, the
flow and the GDS on the outline measured for it (core 1,939.20 x 1,292.76 um), then the whole
sign-off command with ``--record`` and the project's own checks (``make signoff
SIGNOFF_FLAGS=--record`` on the tree of commit 0db215b)::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    SIGNOFF PASS tcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Two earlier runs of the same RTL decided the flow changes that this one carries. The first
routing met setup by 0.109 ns on the flow's nominal extraction and missed by 0.139 ns at sign-off
(Farrow output to the derotator's common product), whose slow corner takes 12% more wire
capacitance. The flow now repairs setup to 0.3 ns before and after routing. The second run then
failed only the slew at two pins of the even sample bank::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_sample_ring.u_bank_even.u_macro/A_DIN[6]
         0.7048 ns (at most 0.5952), u_sample_ring.u_bank_even.u_macro/A_DIN[7] 0.6431 ns

Twelve of the even bank's pin registers had been placed north of the 703 um bank, whose pins face
the channel below it. The wire-length estimate cannot see the way round the macro, and the routed
nets ran 1.4 mm round its east end. Holding the registers in a region kept every other cell out of
the channel too, and the global route then overflowed at the channel's mouth (789 nets over 344
tracks), so the flow instead moves the pin registers back into the channel after global placement.
The routed repair also keeps 15% of every slew and capacitance limit in hand.

=====================================  =============================  ==========================
Figure                                 Value                          Where
=====================================  =============================  ==========================
setup, func, slow                      +0.277 ns                      pilot phase first_i sum
setup, func, typical / fast            +2.52 / +2.83 ns
setup, shift, slow                     +9.56 ns                       20 ns shift period
hold, func and shift, fast             +0.081 ns                      pilot ring word to bank0
clock insertion / skew, slow           1.291 ns / 139 ps              own clock check
clock slew, worst                      118 ps (limit 150)             own clock check
router markers, opens, shorts          0, 0, 0
DRC (main rules), LVS                  0 markers, clean               SRAMs as black boxes
static drop VDD / VSS                  0.123% / 0.111%                1.47 / 1.33 mV
power, sustained workload              70.3 mW                        typical corner
utilization                            56.24%                         own outline check
wire length                            2.61 m
mutants                                28 of 30, 19 of 20
coverage                               98.2% lines, 96.9% branches
=====================================  =============================  ==========================

The flow's global route left 7 overflowing gcell edges (5 on Metal2, 2 on Metal4), in the strip
between the west die edge and the sample banks, and the detailed router finished with no marker.
The channel between the banks is filled to about 90%, which is also why two hold cells of the even
bank's inputs are still legalized north of it. A partial placement blockage of 60% over the
channel was tried to keep room there: the placer treated it as a hard one (one cell left in the
channel) and the global route overflowed at the channel's mouth (673 nets over 344 tracks), so it
was left out. ``signoff_taps5_congestion.png`` beside this record is
the congestion of a fresh global route of the final netlist (``make final-pictures``); the busiest
logic lies east of the sample ring and under the western pilot ring banks.

The own checks passed: clock tree, outline (die 3:2 within 0.02%), pin edges, the scan shift
through all 8 chains (5,386 flops, 673 or 674 a chain), the four-state check of the RTL and the
final netlist, both loop delays (14 cycles), and the sustained run's figures (533.33 symbols per
1,000 cycles, 1,427 ring read stalls). Each fault target failed its bad input, as it must.

The same ``make signoff`` from a clean clone of commit bfe48a5 rebuilt every stage and
gave SIGNOFF PASS again, with the record check passing against this run's figures (30 passed),
and every own check passing.

Run times on 8 cores: the flow from synthesis to the GDS about 80 s, the sign-off command
12 minutes, the own checks and their fault runs 2 minutes.

Not run or not judged here: the kit's extra DRC rules (left out, as the command allows over
10,000 cells) and density rules; the SRAMs' insides; 668 of 17,988 compare points of the
command's RTL check rest on 20,000 random cycles rather than a proof; the equivalence check
compares only with scan_en low. The drop figure assumes the chip's TopMetal2 grid of the plan.
