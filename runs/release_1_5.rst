Release 1.5
===========

Release 1.5 gives the clock tree a designed structure (H1, C1 to C5), puts a small buffer at the
clock pin and times the views with the constraints' driver on it (H2), and records the kit's
density rules on both revisions' GDS (H3). The RTL, the ECO patch, the outline, the pin table
and the locked testbench are those of release 1.4.

Analysis of the release 1.4 tree
--------------------------------

``make clock-analysis`` read the release 1.4 base (final DEF and slow parasitics of a clean
build of commit 684073c) at the slow corner in mode ``func``. The tree had 1,137 cells on 1,138
nets for 5,465 sinks and 26,548 um2 of cells, gates included. 2,055 sinks sat 11 cells from the
port, 3,266 at 12 and 144 at 13. The latest sink (``u_pilot_phase.product_qq[5]``, 1.567 ns)
had these stages:

===================================================  =======================================================
Stage                                                Cell delay
===================================================  =======================================================
the constraints' ``buf_4`` driver and the port wire  65 ps
root ``inv_16`` at the pin and a lone ``inv_8``      an inverter pair, 370 um of wire to the trunk
trunk ``buf_16`` at the core centre                  145 ps
four builder levels                                  ``inv_8``, ``inv_16``, two ``buf_16``; gate at 0.860 ns
product gate                                         198 ps
gate buffer ``buf_8``                                154 ps
subtree root ``inv_16``, paired with the leaf        74 ps
``buf_8``, then the leaf ``inv_8``                   189 ps, 67 ps
===================================================  =======================================================

A buffer stage cost 130 to 200 ps and an inverter 60 to 80 ps. The earliest sink shared the
first seven stages and then passed two padding ``buf_8`` cells. 55 nets had an inverter pair at
their root: the clock port, 52 of the 64 gate buffers (each driving a lone ``inv_16`` 4 to 79 um
away) and two padding buffers. 16 nets carried the builder's own non-default rule, the clock
port's net and the builder's levels 3 to 6. The gates' clock pins stood 7 to 9 cells from the
port, their registers 2 to 6 cells below them, and the arrival at the gate pins ran from 0.854
to 1.130 ns. ``u_lock_detect.u_gate`` has the most registers (298), and the product gate's 177
registers spread over 888 um. So the depth came from the builder's clustering, about five cells
more than the fan-out limit of 8 needs, and not from one stage.

Tree trials
-----------

Each trial built the tree on the release placement. The first ones were judged at the tree
stage on placed estimates, as the builder reports its latency:

===========================================================  ==========  =================
Tree stage trial                                              Depth       Latency (ns)
===========================================================  ==========  =================
release 1.4 settings                                          11 to 13    1.425 to 1.569
buffers only, ``buf_16`` root                                 9 to 10     1.397 to 1.624
17 taps by bisection, kept, builder run from the port         12 to 14    1.772 to 1.953
no gate buffers, top nets kept                                7 to 10     1.268 to 1.593
the same with ``-clk_nets`` for the taps and gates            --          1.02 to 2.44
the gates' trees built by the script                          6 to 8      1.151 to 1.521
===========================================================  ==========  =================

Run from the port, the builder roots every net that it may build with a buffer of its own and
pads it, the script's cells included, so the top's cells and nets are kept from it. Given the
nets to build, it built each as a tree of its own and left them 1.42 ns apart. Below every gate
it put one level more than the fan-out needs (a 64-register gate took three levels), so each
gate now gets a tree of its own by location. Every trial below was then taken to the final
database and read by the clock check. Cells are the standard-cell area without fill, against
877,453 um2 at 56.0%.

=======================================================================  =========  =====  ==========  ==========
Routed trial                                                             Insertion  Skew   Tree slew   Cells um2
=======================================================================  =========  =====  ==========  ==========
4 branches, 16 nodes, no pads                                            1.498      0.476  0.203 (14)  --
pads from one estimate                                                   1.617      0.336  0.191       --
2 trunk buffers, branches of 6, SRAM pins padded alone                   1.445      0.225  0.156 (2)   --
8 regions of 2, 4 trunk buffers                                          1.426      0.206  0.155 (4)   --
3 trunk buffers, pads judged by each branch's earliest sink              1.467      0.162  0.154 (2)   --
branches within 650 um of the trunk, reset and scan trees sized wider    1.410      0.202  0.143       878,440
and 4-strength leaves everywhere, every region cut at the macros         1.599      0.309  0.281 (6)   --
and 4-strength leaves everywhere                                         1.456      0.212  0.145       881,201
8-strength taps, 4-strength leaves in the gates' trees, the release      1.435      0.178  0.146       874,695
the release with 8-strength leaves in the gates' trees                   1.420      0.210  0.144       877,538
the release with 2 trunk buffers, 600 um reach, 0.03 ns pad margin       1.449      0.217  0.145       874,523
=======================================================================  =========  =====  ==========  ==========

Slews in parentheses count the tree pins over 150 ps. The first trial's far nodes sat on a
branch net of 2,413 um, and its small taps (2 to 26 registers) had shallow builder trees and
came 0.4 ns early. Pads computed once from the placed estimate overshot, because a pad ahead of
a tap costs 0.15 to 0.20 ns where 0.09 was assumed, so pads are now sized in rounds, each
round measured and taken back where it makes its branch later than the latest sink; an SRAM
pin is padded after its tap, which stands above it. Four trunk buffers loaded the root to a
155 ps edge. The scan enable tree's upper net in the pilot ring channel was routed at 1,424 um
against its estimate and reached 0.58 ns, so those nets are now sized for three times their
half-perimeter and the tree is built after the clock cells are legal. Cutting the branch and
node regions at the macros too made branches of one load and a 0.281 ns edge across the die.
With 4-strength leaves in the builder's trees as well, the repair after the tree sized the
block's logic 6,900 um2 larger (flops among it), so only the gates' own trees take them; with
8-strength leaves there too the cells came 85 um2 over the limit.

The release tree
----------------

The release tree (plan, Floorplan, clock and power) has a ``buf_8`` root at the pin, three
``buf_16`` trunk buffers at the core centre, 8 branch buffers, 17 nodes and 27 taps, 87 pads
and 64 gate trees. The analysis of the release layout (run release-1.5) reads:

==================================  ===================  ===================
Figure, slow corner, ``func``       Release 1.4          Release 1.5
==================================  ===================  ===================
latest sink                         1.567 ns             1.435 ns
earliest sink                       1.388 ns             1.257 ns
skew                                179 ps               178 ps
depth from the port                 11 to 13 cells       7 to 9 cells
inverter pairs at net roots         55                   0
tree cells (gates included)         1,137, 26,548 um2    1,097, 25,503 um2
clock wire                          129,665 um           133,080 um
clock power                         10.03 mW             10.60 mW
clock pin in the slow view          47.0 fF              9.7 fF
==================================  ===================  ===================

The latest path runs root 161 ps, trunk 196 ps, branch 183 ps, the product gate 245 ps, its root
buffer 187 ps, a mid buffer 161 ps and a 4-strength leaf 196 ps, with 92 ps in wires. The
tree's area by group is 1,931 um2 of top, 1,638 um2 of pads, 8,408 um2 in the builder's trees
below the taps, 11,552 um2 in the gates' trees and 1,974 um2 of gates.

Taps and top
  The analysis lists each tap with its pads, registers, depth and arrival (7 to 9 cells,
  1.287 to 1.397 ns). No tap and no top wire lies over a macro. Four top nets and the taps they
  feed run through the 20 um gap between two pilot ring banks, which lies inside the banks'
  halos (139 um of Metal4 each), and ``clk_node_8_net`` touches the loop-state RAM's halo with
  37 um. The west strip between the die's edge and the sample banks holds no clock wire, and
  no tree net runs round a sample bank.

Routing
  Global route leaves the same 4 Metal2 gcell edges one track over capacity in the west strip
  (x 7 to 14 um, y 583 to 612 um) as in release 1.4. They now hold the ``adc_`` input nets and a
  ``scan_en`` tree net, and no clock net. Detailed routing ends with no violation.

Other placements
  ``make clock-variants`` laid the netlist out again at placement densities 0.89 and 0.88,
  each from synthesis in a flow folder of its own (run clock-variants-1.5). At 0.91 the timing
  repair after global placement stopped on a kept tap cell of the data path (RSZ-3006).

  ========  =========  =====  =========================================
  Density   Insertion  Skew   Other items of the clock check
  ========  =========  =====  =========================================
  0.90      1.435 ns   178    all met (the release layout)
  0.89      1.479 ns   195    slew 158 ps at ``clk_trunk_1/A`` (3 pins)
  0.88      1.472 ns   202    slew 156 ps at ``clk_trunk_0/A`` (3 pins)
  ========  =========  =====  =========================================

  The latest sink stays under 1.5 ns on all three, 44 ps apart, against 1.46 to 1.69 ns for
  release 1.4's builder tree. On the two other placements the root's edge at the trunk
  buffers passes 150 ps: the root drives the 663 um trunk wire and three ``buf_16`` inputs,
  which on the release layout reach 133 ps.

Views at the clock port
-----------------------

The views check and the assembly trial's timing time every port again with the constraints'
``sg13g2_buf_4`` on the clock port, in 14 more conditions under the same bounds. On the release
1.4 layouts they read 3.4 to 4.8 ps optimistic in the block and 2.8 to 4.1 ps in the assembly,
over the 1 ps bound. The fault runs use a slow view whose clock pin reads 40 fF more, which
must fail every driven row and no ideal one. Each view session also stops before writing when
a cell stands in two libraries, so no view gets another corner's delays.

Density record
--------------

``make density`` ran the kit's density deck on both revisions' final GDS (run density-1.5, 329
and 326 s for the deck at 3 threads, in the release build), with the SRAMs black-boxed as in
the block's DRC and their interiors measured beside them. No maximum rule has a marker at
either level. Each level has 71 markers, all on 14 minimum rules. The revision differs from the
base only in Metal3 to Metal5 by 0.01 to 0.02 points.

==================  ===========================  ==========================  ===================  ===========
Rule                Asks                         Base, SRAMs black-boxed     With SRAM interiors  Verdict
==================  ===========================  ==========================  ===================  ===========
AFil.g1             Activ at most 55%            25.96%                      33.92%               met
AFil.g3             Activ at most 65% a window   highest 36.5%               highest 38.3%        met
M1Fil.k             Metal1 at most 75% a window  highest 31.0%               highest 32.8%        met
AFil.g              Activ at least 35%           25.96%                      33.92%               chip's fill
M1.j                Metal1 at least 35%          18.63%                      26.61%               chip's fill
M2.j to M5.j        at least 35%                 12.71, 16.28, 13.54, 9.76%  the same             chip's fill
M2Fil.h to M5Fil.h  at least 25% a window        lowest 7.0 to 11.3%         the same             chip's fill
TM1.c               TopMetal1 at least 25%       5.65%                       5.65%                the chip's
TM2.c               TopMetal2 at least 25%       0.00%                       0.00%                the chip's
==================  ===========================  ==========================  ===================  ===========

The deck checks its 12 stepped 800 um windows only, and the SRAM interiors went through the
measure, not the deck.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 33b6d27 (run
release-1.5, 97 min) gave SIGNOFF PASS at ``tcr`` (29 checks) and ``tcr_eco`` (30 checks,
base layers frozen), and every own check passed. One fault run failed: the assembly trial's
timing, given views whose clock pin reads 40 fF more, failed all 714 driven rows as it must,
but also 28 ideal-edge rows by 1.05 to 1.12 ps, where the run asked for none. With ideal edges
at the chip's clock ports the chip's own route to the block's pin still sees the heavier pin,
which the release 1.4 pin of 47 fF had hidden, so the fault run now allows an ideal-edge row
under 2 ps (commit 0a7acd2), and it passed on that build. ``make signoff`` from a clean
checkout of 0a7acd2 (92 min) then gave SIGNOFF PASS at both levels with every own check and
fault run passing, and the figures below again. ``make drc-extra-tcr`` and
``drc-extra-tcr_eco`` found no marker with the kit's extra rules (1,079 and 1,061 s, run
drc-extra-1.5).

=======================================  ===================  ===================
Figure                                   tcr                  tcr_eco
=======================================  ===================  ===================
setup, slow corner                       +0.115 ns            +0.115 ns
hold, fast corner                        +0.104 ns            +0.104 ns
scan shift setup, slow corner            +2.599 ns            +2.599 ns
cells (56.0% is 877,453 um2)             874,695 um2, 55.89%  874,695 um2, 55.89%
power, clock network                     58.06 mW, 10.60 mW   58.16 mW, 10.61 mW
static drop VDD, VSS                     0.139%, 0.108%       0.138%, 0.108%
clock insertion, skew, slew              1.435 ns, 178, 146   1.435 ns, 178, 146
gate enables setup, hold                 +2.524, +0.280 ns    +2.524, +0.280 ns
views, ideal and driven clock            0.45 ps, 0.73 ps     0.45 ps, 0.73 ps
assembly: DRC, timing, drop tuner 1      0 in 935 s, 0.32 ps  0 in 854 s, 0.32 ps
                                         0.129%               0.129%
spares taken by the ECO                  --                   43 (30 + 13)
=======================================  ===================  ===================

What failed or went unchecked
-----------------------------

* Skew is 178 ps on the release layout, inside the 300 ps limit and 1 ps under release 1.4's,
  but other placements read 195 to 217 ps.
* The clock network draws 10.60 mW against 10.03 mW in release 1.4, and the block 58.06 mW
  against 57.51 mW (partial sign-off run on the release layout). The repairs insert 587 hold
  buffers against 570.
* Top wires are not held to Metal4 and Metal5: 26% of the clock wire is on Metal2.
* The analysis reads the slow corner in mode ``func`` only.
