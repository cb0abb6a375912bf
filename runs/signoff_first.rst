Sign-off of the routed block at the measured outline
====================================================

This run takes the RTL of the last back-end change through synthesis, the flow and the GDS
on the 56% outline (1,979.52 x 1,319.22 um die), then the whole sign-off command and the
project's clock, outline and pin checks (``make signoff``). Every check of the command passed
but the mutant score, which stands in the pending list for the bench::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF OPEN tcr (not signed off): 28 passed; open: mutants

The first run failed only ``record``, because ``runs/signoff.csv`` had no row yet; a second
run of the same build wrote it with ``--record``.

=====================================  =====================  ==========================
Figure                                 Value                  Where
=====================================  =====================  ==========================
setup, func, slow                      +0.381 ns              SRAM B_DOUT to its read
                                                              register (even bank)
setup, func, typical / fast            +2.48 / +2.82 ns
setup, shift, slow                     +2.60 ns
hold, func and shift, fast             +0.086 ns
hold, func, slow / typical             +0.266 / +0.158 ns     loop-state RAM input
clock latency, mean / skew             1.27 ns / 108 ps       sign-off's own figures
router markers, opens, shorts          0, 0, 0
DRC (main rules), LVS                  0 markers, clean       SRAMs as black boxes
static drop VDD / VSS                  0.136% / 0.132%        1.63 / 1.59 mV
power, sustained workload              71.7 mW                typical corner
utilization                            56.01%
wire length                            2.57 m                 447,835 vias
=====================================  =====================  ==========================

The global route had no overflow. ``signoff_first_congestion.png`` beside this record is the
congestion of a fresh global route of the final netlist with the flow's layer settings
(``make final-pictures``): the SRAMs show as full because they block Metal1 to Metal4, and the
busiest logic lies west of the core centre and under the western pilot ring banks, where
no gcell is full.

The project's checks passed: the clock tree (insertion 1.304 ns, skew 95 ps, slew 111 ps at
the slow corner), the outline (die 3:2 within 0.05%, 56.01%) and the pin edges.

Run times on 8 cores: synthesis 10 s, floorplan to final views and GDS 54 s (detailed
routing 6 s), the sign-off command about 11 minutes, of which DRC and LVS took the last five.

Not run or not judged here: the kit's extra DRC rules (left out, as a release run of this
size does), density rules, and the SRAMs' insides, which are the kit's black boxes. The drop
figure assumes the chip's TopMetal2 grid of the plan and adds nothing for the chip's own
drop above it.
