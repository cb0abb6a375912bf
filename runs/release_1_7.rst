Release 1.7
===========

Release 1.7 mends the frame grid's period mode at a header that ``RUN`` or an origin write of 0
places, and lays both revisions out again from the mended netlist. The layout flow changed only
where the new placement showed two margins of the clock and reset trees to be held by one
layout: the trunk buffers' share of the branches and the place of the reset and scan enable
trees' top cells. The ECO patch, the outline and the pin table are those of release 1.6.

The frame grid
--------------

A period's mode is set at its first symbol, and the grid took a header there as outside any
frame. A period only begins at a header when ``RUN`` or an origin write of 0 placed it, so with
``PHASE_EN`` set that header waited for its own SOF estimate and left turned by it, also in a
frame without pilots, whose data symbols leave unrotated. Now only the N symbols that an origin
write of N places before its header lie outside any frame. The reference model had the same
rule for the first period, and the back-end bench's own grid too.

The back-end bench's new run ``header`` puts a frame without pilots at the first symbol after
``RUN`` and then places, by origin writes of 0, a frame without pilots, one with pilots and one
without after a pilot frame. ``model_header`` checks a model stream that starts at such a
header against the model. On the frame grid before the mend:

==============  ============================================================  ==================
Run             Periods that fail                                             After the mend
==============  ============================================================  ==================
header          period 0 (symbols 0 to 89), the headers placed at symbols      PASS, both seeds
                9,816 and 29,448 (frames without pilots); the header at
                19,632 (a frame with pilots) waits on both
model_header    from symbol 0                                                 PASS, both seeds
==============  ============================================================  ==================

The case vectors of the locked testbench are unchanged in value, since every case places its
first header after a lead. The release equivalence proof against release 1.0 takes the frame
grid from the commit before the mend, as it takes the idle-lane files from before theirs.

The layout again
----------------

``make signoff`` from commit 4989945, the mend with the release 1.6 flow (run relayout-1.7),
gave SIGNOFF PASS at ``tcr`` (setup +0.101 ns, hold +0.108 ns, 877,007 um2 of cells, 55.98%,
57.81 mW), but the clock check failed: ``clk_branch_2/A`` read 176 ps, and 3 tree pins were
over 150 ps. The clock variants failed at 183 and 197 ps at the same branch, with the latest
sink at 1.564 ns at 0.89 and the trunk inputs at 140 ps at 0.88. The run was stopped there.

The trunk buffers took the ten branches by a cut by place, which gave ``clk_trunk_1`` a branch
south-west and one north-west of the core centre, 1,081 um of wire on a ``buf_8``. The trials
below ran the flow from the release placement of run relayout-1.7, and from synthesis at 0.89
and 0.88, each read by the clock check (run tree-trials-1.7). Figures are insertion, skew,
worst tree pin and trunk inputs at the slow corner, and the reset tree's worst pin.

================================================  ==========================  ==============  =============================
Trial                                             Release placement           Reset tree      Other placements
================================================  ==========================  ==============  =============================
release 1.6 flow (run relayout-1.7)               1.485 ns, 154, 176, 133     0.367 ns        183 and 197 ps, 1.564 ns
nearest groups joined, no share                   1.460 ns, 153, 151, 135     --              --
nearest groups joined, at most two a buffer       1.445 ns, 146, 145, 137     0.512 ns        --
the same, tree nets over 500 um at double width   1.425 ns, 128, 147, 135     0.329 ns        0.89 met, 0.88 155 ps
shortest longest wire, double width               1.438 ns, 136, 143, 134     0.509 ns        0.89 met
shortest longest wire, top cells within 700 um    1.426 ns, 151, 138, 138     0.317 ns        both met
================================================  ==========================  ==============  =============================

Joining the nearest groups without a share gave one buffer four branches, and its far one
151 ps. With at most two a buffer the longest group (two south-western branches, 769 um) read
147 ps on the release placement and 155 ps at 0.88, where it ran 781 um. The trunk buffers now
take the grouping whose longest box wire is the shortest (709 um on the release placement).

The reset tree's root buffer stands at the synchronizer on the south edge and drives its four
top cells over one kept net. Its north-east top cell stood at its loads' centre in the pilot
ring channel, 1,294 um from the root, and the root net ran 2,650 um. Double width gave 0.329
and then 0.509 ns on two layouts with the top cell in the same place, so the edge follows the
net's length and the cell's place, not its width, and the wide nets were dropped. A top cell
of the scan enable or reset tree farther than 700 um from its root now stands nearer to it,
with a ``buf_16``.

The pins and the channels
-------------------------

On the layout of those trials the views check failed at ``adc_valid``: the views read its setup
3.3 to 4.2 ps optimistic (run relayout-1.7b, the release trial from commit 0def493, where the
chip assembly read its hold 3.9 to 6.0 ps optimistic), over the 1 ps bound. Its register
stood at the sample channel's east mouth, 700 um from its pin, beside its loads, and the setup
repair after placement had rebuffered the pin's net to a ``buf_2`` 417 um into the channel, so
the pin carried 442 um of wire, which a Liberty view lumps into one capacitance. The same run
also failed the route overflow check: three edges, one of them two tracks over, and one beside
the odd bank's north-east corner at the channel's east mouth.

====================================================  =============================================
Trial on the release placement (run tree-trials-1.7)  Result
====================================================  =============================================
pin registers within 150 um of the west edge          register moved, the buffer stayed at 417 um;
                                                      scan enable tree 0.507 ns at a second-level
                                                      net of 3,302 um round the sample banks
first cell behind each input pin moved back beside    ``adc_valid`` 22 um of wire, views within
it, every level of the trees cut at the SRAMs         0.77 ps, scan enable tree 0.373 ns; one edge
                                                      over capacity beside the odd bank's corner
halo strips stop 14.4 um short of a side with pins    route overflow one Metal2 edge in the west
                                                      strip; clock 1.432 ns, 139, 142 and 136 ps;
                                                      no clock net in a halo
====================================================  =============================================

The corner edge had a vertical capacity of 7 tracks against a usage of 8: the halo strip along the odd
bank's pin-less east side blocked the vertical tracks of the nets that turn round its
north-east corner into the channel. On the other placements the opened corners let two mouth
nodes of the clock run 24 um in the even bank's halo, and a branch ran in the odd bank's halo
at 0.89 in every trial from the pin registers on, so the halo verdict of the clock variants
fails there (``tb/pending``).

The revision on the new base
----------------------------

The ECO script worked out a patch of 73 gates and one register on this base, against 42 spares
taken in release 1.6, and moved 79 base pins. Its fan-out pass first stopped at a net that a
later clone of the same pass took from 8 to 9 loads, and now repeats until it clones nothing.
Its timing stage then repaired with 32 spare buffers and ended at -0.617 ns of setup at the slow
corner and 82 slew, capacitance or fan-out violations (run eco-trials-1.7): the worst path runs
from ``u_pilot_ring.read_word[1]`` through 25 cells, most of them spare buffers up to 186 um
apart, to bank 0's ``A_MEN``, and the read registers' outputs carry 1.39 ns edges to spares round
the channel. Moving the arbiter and the read registers into the pilot channel before
legalization made it worse (-2.976 ns), and was dropped. The revision is not signed off.

The release
-----------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 3f8b800 (run
release-1.7) gave SIGNOFF PASS at ``tcr`` (29 checks), and every own check of the base and
every fault run passed. ``make clock-variants`` beside it passed every clock timing item on both
other placements and failed the clock analysis's halo verdict on both and the route overflow
check at 0.88, which stand under the open item ``clock_variants``. The revision's ECO stopped in
its timing stage at -0.617 ns, so ``tcr_eco`` has no layout and no sign-off (open item
``eco_layout``). Of the revision's own checks those on its RTL passed (its unit benches, loop
delay 14 and 14 cycles, the fault runs), and those that read its layout or sign-off report
(equivalence, assembly, abstract pins, views, masks, throughput) failed for want of one. The run
took 6,738 s and ended with exit status 2. ``make drc-extra-tcr`` found no marker with the
kit's extra rules (1,294 s, run drc-extra-1.7), and ``make density-tcr`` no marker of a maximum
rule (478 s, run density-1.7), with 70 minimum-rule markers on 14 rules for the chip's fill.

=======================================  ===================  ===================
Figure                                   release 1.6, tcr     release 1.7, tcr
=======================================  ===================  ===================
setup, slow corner                       +0.102 ns            +0.109 ns
hold, fast corner                        +0.103 ns            +0.098 ns
scan shift setup, slow corner            +2.606 ns            +2.594 ns
cells (56.0% is 877,453 um2)             874,341 um2, 55.88%  877,206 um2, 55.99%
logic cells, registers                   52,009, 5,393        52,032, 5,393
power, clock network                     57.65 mW, 10.15 mW   58.07 mW, 10.53 mW
static drop VDD, VSS                     0.113%, 0.109%       0.131%, 0.144%
clock insertion, skew, worst tree pin    1.439 ns, 125, 136   1.432 ns, 139, 142
trunk buffers' input edge                131 ps               136 ps
gate enables setup, hold                 +2.496, +0.270 ns    +1.805, +0.296 ns
clock tree cells, area                   1,109, 24,905 um2    1,085, 25,962 um2
hold cells: SRAM input, register, port   544, 93, 34          503, 137, 34
hold cell area                           8,219 um2            8,127 um2
global route overflow                    none                 1 Metal2 edge in the west strip
views, ideal and driven clock            0.45 ps, 0.72 ps     0.49 ps, 0.82 ps
clock pin in the slow view               9.6 fF               9.7 fF
assembly: DRC, timing, drop              0 in 884 s, 0.28 ps  0 in 1,193 s, 0.31 ps
                                         0.123%               0.144%
spare groups, farthest register          60, 141.0 um         65, 141.8 um
=======================================  ===================  ===================

Other placements
  ``make clock-variants`` laid the netlist out again at placement densities 0.89 and 0.88:

  ========  =========  =====  ===============  ============  ==============================
  Density   Insertion  Skew   Worst tree pin   Trunk inputs  Halo and route overflow
  ========  =========  =====  ===============  ============  ==============================
  0.90      1.432 ns   139    142 ps           136 ps        none; 1 Metal2 edge in the strip
  0.89      1.485 ns   141    138 ps           134 ps        2 top nets in a halo; none
  0.88      1.449 ns   132    134 ps           133 ps        1 top net in a halo; 3 edges
  ========  =========  =====  ===============  ============  ==============================

  At 0.89 ``clk_branch_2_net`` runs 22 um of Metal3 and 9 um of Metal4 in the odd bank's halo
  and ``clk_node_9_net`` 24 um of Metal4 in the even bank's; at 0.88 ``clk_node_8_net`` 24 um of
  Metal4 in the even bank's, each beside the sample channel's east mouth. At 0.88 the route log
  counts 3 edges over and its congestion report 2 (Metal2, Metal4 and Metal5, one two tracks
  over, one beside the even bank's north-east corner). Detailed routing ends clean on both.

Worst endpoints
  From the sign-off command's reports of run release-1.7, mode ``func``, base:

  ====================================================  ===========  ========
  Endpoint, setup at the slow corner                    Path group   tcr
  ====================================================  ===========  ========
  ``u_pilot_phase.u_cordic.x[24]``                      clk          +0.109
  ``u_timing_nco.position[32]``                         clk          +0.119
  ``u_phase_interp.accumulator[31]``                    clk          +0.122
  ``u_carrier_nco.phase[31]``                           clk          +0.124
  ``u_derotator.q_term1[23]``                           clk          +0.125
  ====================================================  ===========  ========

  ====================================================  ===========  ========
  Endpoint, hold at the fast corner                     Path group   tcr
  ====================================================  ===========  ========
  ``u_pilot_ring.u_bank0.u_macro/A_DIN[35]``            clk          +0.098
  ``u_pilot_ring.u_bank2.u_macro/A_DIN[47]``            clk          +0.099
  ``u_pilot_ring.u_bank0.u_macro/A_DIN[47]``            clk          +0.099
  ``u_pilot_ring.u_bank2.u_macro/A_DIN[35]``            clk          +0.099
  ``u_pilot_ring.u_bank0.u_macro/A_DIN[38]``            clk          +0.101
  ====================================================  ===========  ========

  The revision has no sign-off report. The ECO's own timing report of the same run gives its
  worst setup endpoint as bank 0's ``A_MEN`` at -0.617 ns.

What failed or went unchecked
-----------------------------

* The revision is not laid out, so it has no database, GDS, views, sign-off or hand-off in
  release 1.7 (open item ``eco_layout``). Its RTL passes the locked testbench with no ring read
  stall, 26 of 30 mutants and 98.3% of lines in run ci-1.7 (``.ci/run`` on a clean clone of
  commit a52ba3e, 963 s), as the base's does.
* On the other placements three top clock nets run in a sample bank's halo and global route
  overflows at 0.88 (open item ``clock_variants``).
* The base is 247 um2 under the 56.0% limit.
* The trial figures come from layouts made by ``make`` in folders of their own from the release
  placement of run relayout-1.7 and, for the other placements, from synthesis; the two
  placements of the variants in the trials came from the trial's own flow, not the release
  run's, and the 0.89 trial read four report edges against none in the log where the release
  run's 0.89 placement read none.
* The balance and the clock analysis read the slow corner in mode ``func`` only.
* The record of run release-1.7 in ``runs/signoff.csv`` holds the base's figures; its
  ``tcr_eco`` rows are still those of run release-1.6, since the revision had no sign-off.
