Release 1.6
===========

Release 1.6 hardens the clock tree so that its margins hold on more than one layout of the
netlist (J1 to J3, K1 to K5), gives every new clock target a verdict in ``make signoff``, and
moves the release history out of a short README (J4). The RTL, the ECO patch, the outline, the
pin table and the locked testbench are those of release 1.5.

The root net on other placements
--------------------------------

The final layouts of run release-1.5 and of run clock-variants-1.5 were read side by side, with
their slow-corner parasitics:

==============================  ============  ============  ============
Root net                        0.90          0.89          0.88
==============================  ============  ============  ============
wire capacitance (slow SPEF)    68.8 fF       73.9 fF       73.5 fF
resistance, sum of segments     554 ohm       780 ohm       863 ohm
vias                            13            24            28
edge at the root's output       118 ps        121 ps        120 ps
edge at the trunk buffers       133 ps        158 ps        156 ps
==============================  ============  ============  ============

The variants did not carry 30 fF more. Their nets carried 5 fF more, and their route left the
Metal4 track of the trunk about ten times to jog through Metal5, each jog two vias of the
technology LEF's 20 ohm. The root's own edge barely moved, and the wire's resistance made the
far end 25 ps slower. One trunk buffer had also been legalized 14 um away. So the root net is
now the same on every layout: the root and trunk buffers stand on fixed sites, and the router
holds the net to Metal4 alone, which gave one straight wire with 12 vias on the 0.89 placement
in a routing trial (``clk_root_net`` 642.8 um of Metal4). A stronger root was tried first: a
``buf_8`` at the pin driving a ``buf_16`` beside it took the trunk inputs to 90 ps but the latest
sink 48 ps later (1.483, 1.512 and 1.505 ns), over the budget on both other placements.

Trials
------

Each trial built the tree on the release placement (0.90) and on the placements at 0.89 and
0.88 of run clock-variants-1.5 (the same netlist and placement flow), and was read by the clock
check after the final stage. Figures are insertion in ns, skew and the worst tree pin in ps at
the slow corner, for the three placements in that order (run clock-trials-1.6).

======================================================  ===================  =============  ==============
Trial                                                   Insertion            Skew           Worst tree pin
======================================================  ===================  =============  ==============
release 1.5                                             1.435, 1.479, 1.472  178, 195, 202  146, 158, 156
``buf_8`` and ``buf_16`` at the pin, clock range M3-M5  1.483, 1.512, 1.505  178, 211, 198  146, 148, 144
one ``buf_8`` root on fixed sites, root net on Metal4   1.482, 1.438, 1.450  218, 193, 193  143, 153, 152
alone, upper clock nets on M3-M5 each, the pilot
channel fed from its mouths
and halo blockages, balance on extracted wires          1.446, 1.446, 1.434  158, 154, 130  143, 156, 152
and gate roots weakened, branches within 600 um         1.473, 1.433, 1.464  175, 132, 159  140, 148, 153
trunk buffers by sector, a second balance pass          1.447, 1.455, 1.456  142, 163, 139  167, 142, 156
upper clock nets on M4-M5, branches within 650 um       1.477, 1.428, 1.441  129, 149, 155  150, 142, 139
six ``buf_8`` trunk buffers                             1.464, 1.450, 1.436  136, 147, 150  136, 140, 137
sample channel's gates from its mouth, bank groups      1.467, 1.423, 1.433  212, 175, 168  139, 166, 140
kept out of the top
pads ahead of the SRAM pins on taps, the parent's       1.467, 1.429, 1.434  131, 128, 157  139, 142, 140
edge kept when leaves grow
======================================================  ===================  =============  ==============

The clock range that the global router takes (OpenROAD's ``set_routing_layers -clock``) cut
Metal2 above the leaves (beyond 1 um of their pins) only from 6,007 to 1,056 um on the release
placement, because the
detailed router left the guides; the router's own per-net layers (``tools/clock_layers.tcl``)
then left only pin access. On Metal3 to Metal5 the trunk nets' far ends stayed at 140 to 156 ps,
each bend a 20 ohm via more, and on Metal4 and Metal5 alone they reached 150 ps only where a
``buf_16`` trunk buffer drove four branches over 1,150 um. Six ``buf_8`` trunk buffers, each
with one or two branches, load the root with the same 48 fF and brought every branch input
under 141 ps. Branches nearer the trunk and trunk groups cut by sector each helped one
placement and hurt another.

Skew came from two causes. The pads chosen on placed estimates overshot: the pilot ring's bank 1
read gate took a 114 ps pad that made its registers the latest sinks, 35 ps after the next. And the gates'
own trees mix 4- and 8-strength leaves, which differ by 50 to 65 ps at one load. The balance
on extracted wires closes both, but its new pads and resized leaves read about 30 ps later
once routed, so it runs again on the second pass of the timing repair, after which the routed
figure came within 10 ps of the balance's own. Where an SRAM clock pin hangs on a tap, no leaf
move reaches it, and it stayed the earliest sink (212 ps) until the balance also padded such
pins. A stronger leaf group loaded its parent past the slew aim once (166 ps), so the parent's
edge is now a condition of the move.

The halo blockages first closed the corners too, with both directions blocked there, and global
route overflowed where nets turned round them; blocking only the clock layer that runs along
each side, Metal4 on the west and east and Metal5 on the south and north, left signals Metal2
and Metal3. A branch buffer placed at its loads' centre landed inside the sample channel and
its net ran along the even bank's halo, so each group of banks is kept out of the top as a
whole. The scan enable tree's first level above the leaves, which was not cut at the SRAMs,
drove leaves on both sides of a pilot ring bank through 1,536 um of wire to 0.58 ns edges on
the 0.89 placement, so that level is now cut as the leaves are.

Verdicts and the release 1.5 layouts
------------------------------------

The new verdicts were run on the release 1.5 layouts, where they must fail:

=================================  =======================================  ============================
Verdict                            Release 1.5 layout                       Result
=================================  =======================================  ============================
clock check, ``trunk_inputs``      placements at 0.89 and 0.88              FAIL, 0.158 and 0.156 ns
clock check, ``skew_release``      release layout, a leaf made weaker       FAIL, 0.189 ns (fault run)
clock analysis, layers             release layout                           FAIL, 186 nets, 5,339 um of
                                                                            Metal2 beyond 2 um of a pin
clock analysis, halos              release layout                           FAIL, five top nets: three
                                                                            through the bank gap, one
                                                                            beside bank 2, one in the
                                                                            loop-state RAM's halo
route overflow                     placements at 0.89 and 0.88              FAIL, Metal4 edges at the
                                                                            die's edge
revision's sinks                   revision with one sink removed or added  FAIL (fault run)
=================================  =======================================  ============================

On the release layout of run release-1.5 itself the trunk inputs read 0.133 ns and skew
0.178 ns, both passing, and its four Metal2 edges pass the route overflow check, which they
define. The clock analysis's halo verdict names ``clk_node_5_net`` along bank 2's west side
5.3 um from the bank, not in the gap, so three nets, not four, pass through the gap.

The release
-----------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 7b39c28 (run
release-1.6, 98 min) gave SIGNOFF PASS at ``tcr`` (29 checks) and ``tcr_eco`` (30 checks,
base layers frozen), and every own check and fault run passed. ``make clock-variants``, which
now runs beside the two levels, passed every clock item and the clock analysis on both other
placements and failed only the route overflow check, which stands under its open item. An
earlier run of the same flow from commit 713a4c8 (run rehearsal-1.6), whose final DEFs of both
levels and of the placement at 0.89 equal the release run's, stopped during the revision's
floorplan fault runs when the disk filled up. On that run's GDS ``make drc-extra-tcr`` and
``drc-extra-tcr_eco`` found no marker with the kit's extra rules (1,161 and 1,093 s, run
drc-extra-1.6), and ``make density`` found no marker of a maximum rule at either level (run
density-1.6, 337 s for each level at once), with 71 minimum-rule markers on 14 rules, as in
release 1.5, for the chip's fill.

=======================================  ===================  ===================  ===================
Figure                                   release 1.5, tcr     release 1.6, tcr     release 1.6, tcr_eco
=======================================  ===================  ===================  ===================
setup, slow corner                       +0.115 ns            +0.102 ns            +0.102 ns
hold, fast corner                        +0.104 ns            +0.103 ns            +0.092 ns
scan shift setup, slow corner            +2.599 ns            +2.606 ns            +2.606 ns
cells (56.0% is 877,453 um2)             874,695 um2, 55.89%  874,341 um2, 55.88%  874,341 um2, 55.88%
power, clock network                     58.06 mW, 10.60 mW   57.65 mW, 10.15 mW   57.75 mW, 10.15 mW
static drop VDD, VSS                     0.139%, 0.108%       0.113%, 0.109%       0.113%, 0.109%
clock insertion, skew, worst tree pin    1.435 ns, 178, 146   1.439 ns, 125, 136   1.439 ns, 125, 142
trunk buffers' input edge                133 ps               131 ps               131 ps
gate enables setup, hold                 +2.524, +0.280 ns    +2.496, +0.270 ns    +2.497, +0.270 ns
clock tree cells, area                   1,097, 25,503 um2    1,109, 24,905 um2    --
pads, area                               87, 1,638 um2        95, 2,161 um2        --
clock wire, on Metal2                    133,080 um, 25.6%    132,495 um, 20.6%    --
Metal2 above the leaves beyond 2 um      5,339 um             0 um                 --
top and tap input nets in a halo         5                    0                    --
global route overflow                    4 Metal2 edges       none                 --
hold cells: SRAM input, register, port   469, 85, 48          544, 93, 34          --
hold cell area                           8,310 um2            8,219 um2            --
views, ideal and driven clock            0.45 ps, 0.73 ps     0.45 ps, 0.72 ps     0.45 ps, 0.72 ps
clock pin in the slow view               9.7 fF               9.6 fF               9.6 fF
assembly: DRC, timing, drop tuner 1      0 in 935 s, 0.32 ps  0 in 884 s, 0.28 ps  0 in 884 s, 0.28 ps
                                         0.129%               0.123%               0.123%
spares taken by the ECO                  43                   --                   42
=======================================  ===================  ===================  ===================

The revision's tree is the base's, frozen, and its clock check reads the base's 5,465 sinks
with none added or removed. Its worst tree pin reads 142 ps where the base reads 136 ps, at
the input of a leaf below bank 2's read gate; the cause was not traced.

The tree's area fell by 598 um2 with 8 pads more, and the clock network draws 0.45 mW less.
Lower skew did not save hold cells, as the plan's review expected: the repair put 671 hold
cells on the base against 602 (``make hold-cells``), 75 more on SRAM inputs, whose hold times
at the fast corner are far larger than the skew's change, but in 91 um2 less.

Other placements
  ``make clock-variants`` laid the netlist out again at placement densities 0.89 and 0.88, each
  from synthesis in a flow folder of its own, beside the two levels:

  ========  =========  =====  ===============  ============  ==========================
  Density   Insertion  Skew   Worst tree pin   Trunk inputs  Route overflow
  ========  =========  =====  ===============  ============  ==========================
  0.90      1.439 ns   125    136 ps           131 ps        none (the release layout)
  0.89      1.442 ns   132    136 ps           134 ps        5 edges (4 Metal4, 1 Metal3)
  0.88      1.427 ns   146    138 ps           135 ps        2 edges (Metal2)
  ========  =========  =====  ===============  ============  ==========================

  The latest sink spans 15 ps over the three layouts, against 44 ps in release 1.5, and skew
  stays under the 150 ps aim on all three. The overflow edges lie one gcell beside the halo
  blockages at the sample banks' corners and, at 0.89, on Metal4 in the strip west of the odd
  bank where release 1.5 had its four Metal2 edges. Detailed routing ends with no violation on
  both.

Worst endpoints
  From the sign-off command's reports of run release-1.6, mode ``func``:

  ====================================================  ===========  ========  ========
  Endpoint, setup at the slow corner                    Path group   tcr       tcr_eco
  ====================================================  ===========  ========  ========
  ``u_timing_nco.position[29]``                         clk          +0.102    +0.102
  ``u_band_edge.pair_product_i[1][12]``                 clk          +0.103    +0.103
  ``u_pilot_phase.u_cordic.y[24]``                      clk          +0.117    +0.117
  ``u_farrow.stage1_value[0][14]``                      clk          +0.118    +0.118
  ``u_timing_nco.position[32]``                         clk          +0.121    +0.121
  ====================================================  ===========  ========  ========

  ====================================================  ===========  ========  ========
  Endpoint, hold at the fast corner                     Path group   tcr       tcr_eco
  ====================================================  ===========  ========  ========
  ``u_pilot_ring.u_bank3.u_macro/A_MEN``                clk          --        +0.091
  ``u_band_edge.odd_i[0]``                              clk          +0.103    +0.103
  ``u_lock_detect.quo_et[1]``                           clk          +0.103    +0.103
  ``u_band_edge.line_q[2][4]``                          clk          +0.107    +0.107
  ``u_pilot_phase.first_i[14]``                         clk          +0.108    +0.108
  ====================================================  ===========  ========  ========

  The setup endpoints are the timing NCO's position, the band-edge filter's products, the
  pilot phase's CORDIC and the interpolator's first stage. The revision's worst hold endpoint
  is pilot ring bank 3's ``A_MEN``, which the patch drives from a spare ``a21o_1`` of the pool.

What failed or went unchecked
-----------------------------

* Global route overflow on both other placements, beyond release 1.5's four Metal2 edges (see
  Other placements), stands under the open item ``clock_variants``.
* The balance runs at the slow corner in mode ``func`` only, and the other corners and
  ``shift`` are read by the clock check.
* The clock analysis reads the slow corner in mode ``func`` only.
* The halo blockages keep every wire on Metal4 and Metal5 out of a pin-less macro side's halo,
  signals included, which no check judges beyond the global route's overflow.
* The trial figures come from layouts made by the flow's stages run one by one on the release
  1.5 placements, not from ``make``, and the last trials' placements differ from the release
  run's, whose scan enable tree change reaches placement.
