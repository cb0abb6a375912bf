Release 1.8
===========

Release 1.8 lays the revision out again on the base of release 1.7. The RTL, the base's flow,
the ECO patch, the outline and the pin table are those of release 1.7, and the base built by
run release-1.8 is the same to the byte as that of run release-1.7 (final DEF and netlist).
Only the ECO script's mapping and its timing repair changed, and the revision's floorplan
check with them.

The ECO on the release 1.7 base
-------------------------------

On the release 1.7 base the ECO script's timing stage ended at -0.617 ns of setup and 82 slew,
capacitance or fan-out violations (run eco-trials-1.7). Its paths were read on that database:

* The arbiter's cells lie on both sides of pilot ring bank 3, the read and commit registers
  south of it and the bank pins in the channel north of it. A wire across the bank runs round
  one of its ends: nets of the ECO between the two sides were routed 290 to 1,050 um longer
  than their half perimeter. The worst path crossed the bank five times, between the word
  share of the spare pool south of it and the pool in the channel.
* The patch names each base net by its root, and the ECO wired every new gate to that root: the
  multiplexers that the patch puts beside bank 0's address pins read the read register's flop
  across the channel (edges up to 1.39 ns; ``read_word[4]`` carried 1,604 um of wire), where
  the base's own multiplexers read a copy of it, behind a buffer and two inverters, beside the
  bank.
* Setup repair buffered the net with the most pins and reach on each failing path with the
  spare buffer nearest its driver, whatever its kind, and stopped at the first round that did
  not gain.

The trials ran the ECO on a copy of the routed base of run release-1.7 (``make eco-timing
ECO_BASE=...`` in a folder of their own, run eco-trials-1.8), each read after the ECO's timing
stage at the slow corner:

======================================================  ==========  ==========  ==========
Trial                                                   Before      After       Slew, cap
                                                        repair      repair      violations
======================================================  ==========  ==========  ==========
release 1.7 ECO (run eco-trials-1.7)                    -4.092 ns   -0.617 ns   82
new pins on the nearest copy of a base net, spares      -2.312 ns   -0.961 ns   23
by detour-aware wire length, a refinement pass
and a ``nand3b`` split, the slowest stage of each       -1.873 ns   -0.804 ns   16
failing path buffered, strongest kind within 60 um
the buffer within 200 um by distance plus an            -1.873 ns   -0.203 ns   10
allowance of its kind (``buf_2`` 30, ``buf_1`` 90 um)
allowances of 60 and 400 um                             -1.873 ns   -0.671 ns   14
dead buffers taken as spares, each net buffered once    -1.873 ns   +0.109 ns   8
in electrical repair
every buffer scored by the wire through it to the       -1.873 ns   -0.982 ns   7
loads' centre (dropped)
that score for electrical repair only, within 250 um    -1.873 ns   +0.109 ns   0
on the driver's side towards the loads (the release)
======================================================  ==========  ==========  ==========

From the fourth trial on, setup repair reached +0.109 ns, the base's own worst slack, in its
first round, but for the trial that scored every buffer by the wire to the loads (-0.905 ns);
what the later trials changed was the electrical repair's. At allowances of 60 and 400 um it
passed one net of 7 loads down four ``buf_1`` in turn, and the edge stayed at 0.85 ns: no
stronger buffer lay within 200 um of the driver, a cloned inverter 250 um from bank 2's
multiplexers. The routed length of the ECO's nets, tie nets aside, fell from 37.3 mm to
23.0 mm. The last trial's layout, streamed and run through ``make eco-signoff`` in the trial
folder, gave SIGNOFF PASS at ``tcr_eco`` (30 checks), and its own floorplan check failed the
two dead buffers as no spares of a group; the ECO's timing report now lists the dead gates
that it takes again apart, and the check holds them in use.

The release
-----------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit f59d1a1 (run
release-1.8, 8,749 s, exit status 0) gave SIGNOFF PASS at ``tcr`` (29 checks) and ``tcr_eco``
(30 checks), and every own check of both levels and every fault run passed. ``make
clock-variants`` beside it gave the figures of run release-1.7 on both other placements and
failed the clock analysis's halo verdict on both and the route overflow check at 0.88, which
stand under the open item ``clock_variants``. The base's final DEF and netlist are those of run
release-1.7 to the byte, so its extra DRC and density records stand (runs drc-extra-1.7 and
density-1.7). The revision's were made on the last trial's GDS, whose DEF is that of run
release-1.8 to the byte and whose GDS holds the same shapes by KLayout's layout comparison
(the two files differ from their header on): ``make drc-extra-tcr_eco`` found no marker with the kit's extra rules (1,325 s, run
drc-extra-1.8), and ``make density-tcr_eco`` no marker of a maximum rule (503 s, run
density-1.8), with 70 minimum-rule markers on 14 rules for the chip's fill.
``.ci/run`` passed on a clean clone of the same commit with ``CI=true`` and an empty home
(842 s, run ci-1.8).

=======================================  ===================  ===================  ===================
Figure                                   release 1.6,         release 1.8, tcr     release 1.8,
                                         tcr_eco                                   tcr_eco
=======================================  ===================  ===================  ===================
setup, slow corner                       +0.102 ns            +0.109 ns            +0.109 ns
hold, fast corner                        +0.092 ns            +0.098 ns            +0.098 ns
scan shift setup, slow corner            +2.606 ns            +2.594 ns            +2.594 ns
cells (56.0% is 877,453 um2)             874,341 um2, 55.88%  877,206 um2, 55.99%  877,206 um2, 55.99%
power, clock network                     57.75 mW, 10.15 mW   58.07 mW, 10.53 mW   58.19 mW, 10.54 mW
static drop VDD, VSS                     0.113%, 0.109%       0.131%, 0.144%       0.131%, 0.144%
clock insertion, skew, worst tree pin    1.439 ns, 125, 142   1.432 ns, 139, 142   1.432 ns, 139, 142
gate enables setup, hold                 +2.497, +0.270 ns    +1.805, +0.296 ns    +1.806, +0.296 ns
worst data transition, slow corner       --                   0.431 ns             0.469 ns
views, ideal and driven clock            0.45 ps, 0.72 ps     0.49 ps, 0.82 ps     0.49 ps, 0.82 ps
assembly: DRC, timing, drop              0 in 884 s, 0.28 ps  0 in 1,320 s,        0 in 1,311 s,
                                         0.123%               0.31 ps, 0.144%      0.31 ps, 0.144%
spares taken by the ECO                  42                   --                   99 and 2 dead
                                                                                   buffers
nets routed again (sign-off's count)     --                   --                   305
=======================================  ===================  ===================  ===================

The ECO took 74 spares for the patch's 60 new cells (one register; 14 gates built from two
spare kinds each, and 2 ``nor2b_2`` taken as ``nor2b_1``), 6 for clones under the fan-out
limit, and 21 in its timing stage (15 buffers for setup, 5 for edges, 1 delay cell for hold),
2 of these the dead base buffers ``load_slew9671`` (``buf_4``) and ``load_slew9884``
(``buf_2``). It moved 79 base pins and tied 78 dead gates off.

Worst endpoints
  From the sign-off command's reports of run release-1.8, mode ``func``:

  ====================================================  ===========  ========  ========
  Endpoint, setup at the slow corner                    Path group   tcr       tcr_eco
  ====================================================  ===========  ========  ========
  ``u_pilot_phase.u_cordic.x[24]``                      clk          +0.109    +0.109
  ``u_timing_nco.position[32]``                         clk          +0.119    +0.119
  ``u_phase_interp.accumulator[31]``                    clk          +0.122    +0.122
  ``u_carrier_nco.phase[31]``                           clk          +0.124    +0.124
  ``u_derotator.q_term1[23]``                           clk          +0.125    +0.125
  ====================================================  ===========  ========  ========

  The revision's worst hold endpoint at the fast corner is pilot ring bank 1's ``A_ADDR[6]``
  at +0.098 ns, a pin that the patch drives; the next are the base's own (bank 0's
  ``A_DIN[35]`` at +0.098 ns, bank 2's at +0.099 ns).

What failed or went unchecked
-----------------------------

* On the other placements three top clock nets run in a sample bank's halo and global route
  overflows at 0.88 (open item ``clock_variants``).
* The ECO's settings come from the trials on this one base. Its worst data transition, 0.469 ns
  at the slow corner against the 0.5 ns limit, is at a pool ``a21o_1`` beside bank 0.
* The trial figures come from the ECO's own timing report on a copy of the routed base of run
  release-1.7, not from the sign-off command, but for the last trial's ``make eco-signoff``.
* The extra DRC and density records of the revision were made on the trial's GDS, not on the
  release run's own file; the two were compared by shape with KLayout's layout comparison in a
  one-off script outside the repository, and their DEF files byte by byte.
* The base is 247 um2 under the 56.0% limit.
