Area recovery
=============

The outline was fixed at RTL freeze for 56% utilization, counted as standard cells (fill and
decap aside) and SRAMs over the core: core 2,506,920 um2, SRAMs 526,422 um2, so the cells may
take 877,453 um2. The release 1.2 base holds 912,424 um2 (57.39%), and 34,971 um2 must come
out with every limit and every spare kept. Before any change we broke the area down by stage
and cause on the release 1.1 and 1.2 bases, and worked out the most each cause can give.

Runs
----

Both runs read a clean rebuild in place with ``make area-breakdown AREA_FROM=...``, one thread,
and wrote only into our own build folder:

* release-1.1 base: clean rebuild of commit a673e4e, 870,555 um2 of cells.
* release-1.2 base: clean rebuild of commit b4acd75, 912,424 um2 of cells.

Method
------

Each stage database is dumped (instances, masters, nets), and each stage's change of cell
area is split into cells added, removed and resized, so the rows add up exactly to the
routed block (the target fails otherwise, and on a missing database or log line). The step
that made a cell is read from its name: the repair steps number their cells from one counter,
and the counts in the stage logs bound each step's range. Global placement has no database
between its steps, so three figures come from its log: the placer takes every synthesis
buffer out before its own repair (17,638 um2, the floorplan's area less the movable area that
the placer reports), and repair_design's and repair_timing's buffer counts set their ranges.
Cells resized in that stage cannot be told apart by step, and all of them are counted as
setup sizing. The fault run fails the target on a folder without the clock tree database and
on a placement log without the placer's area line.

A repair buffer takes the limit of the net that its tree replaced: the root driver's net
before the stage, through the synthesis repeaters that were removed. Over 8 loads it is
fan-out; over the driver's capacitance limit (pin loads and the net's half perimeter) it is
load; else slew. repair_design's buffers carry their reason in their names. A tree rooted at
a tie cell counts with the tie cells.

Breakdown
---------

=================  ==================================================  ==========  ==========
Stage              Cause and change                                    1.1 (um2)   1.2 (um2)
=================  ==================================================  ==========  ==========
synthesis          synthesized netlist (54,097 cells)                  722,245.5   722,245.5
floorplan          scan flops swapped in (5,393)                       +78,280.5   +78,280.5
global placement   electrical: placer's buffers, fan-out limit         +18,456.1   +22,522.1
global placement   electrical: placer's buffers, slew limit            +8,308.1    +31,124.2
global placement   electrical: repair_design buffers, fan-out limit    +3,037.3    +1,839.8
global placement   electrical: repair_design buffers, load limit       +157.9      +711.2
global placement   electrical: repair_design buffers, slew limit       +107.0      +2,986.5
global placement   electrical: port buffers                            +912.6      +939.9
global placement   electrical: synthesis buffers taken out             -17,637.7   -17,637.7
global placement   electrical: synthesis repeaters removed later       -3,993.5    -4,360.0
global placement   setup repair: cones rebuilt (added less removed)    0.0         +529.8
global placement   setup repair: buffers                               +1,712.8    +551.6
global placement   setup sizing, every step of the stage               +624.1      +5,677.3
global placement   hold buffers                                        +36.3       +29.0
global placement   tie cells added (1,368)                             +9,928.4    +9,928.4
global placement   tie cells: placer's buffers on constant nets        +5,045.8    +5,122.1
global placement   spares                                              +642.3      +13,067.3
global placement   other: buffers of the tapped nets                   0.0         +36.3
clock tree         clock tree (tree, trunk, gate buffers)              +25,857.0   +25,272.8
clock tree         scan_en tree built                                  +18,744.6   +12,717.1
clock tree         scan_en: repair buffers replaced                    -6,557.2    -6,468.3
clock tree         reset tree built                                    0.0         +3,293.1
clock tree         reset: repair buffers replaced                      0.0         -3,307.7
repair             electrical: repair_design buffers                   +203.2      +79.8
repair             setup repair: buffers added                         +2,592.8    +8,041.4
repair             setup repair: buffers removed                       -4,218.5    -9,298.8
repair             setup sizing                                        -112.5      +577.0
repair             hold buffers, delay cells and their sizing          +5,606.5    +7,531.6
post-route repair  hold buffers and their sizing                       +577.0      +397.4
post-route repair  sizing                                              -1.8        -5.4
total              equal to the routed block                           870,554.6   912,423.7
=================  ==================================================  ==========  ==========

Most of the rise of 41,869 um2 from 1.1 to 1.2 is the spares (+12,425), the placer's buffers
for the 0.5 ns transition limit (+22,816 on the slew limit, +4,066 on fan-out), placement's
sizing (+5,053) and hold (+1,738), less the smaller scan_en tree (-5,939, built by the tree
builder of 1.2). Two things do not show in the plan's figures:

* The placer's own figure for its repair (63,344 um2 in 1.2, 31,930 in 1.1) is taken over a
  movable area without the synthesis buffers that it takes out first, so it adds 45,707 um2
  net in 1.2 and 14,292 in 1.1.
* The synthesized ``tiehi`` holds the reset pins of 4,047 flops without reset, and the placer
  buffered that constant net like any other: 742 buffers and inverters in the routed 1.2 base.
  The 1,368 ties that placement adds each tie one SRAM pin.

Most each cause can give
------------------------

The figures are for the release 1.2 base, with every limit kept: 0.5 ns data transition
(met at 0.45 ns, the placement repair's margin, from an input edge at 0.5 ns), fan-out 8,
150 ps clock slew, the hold margins and every spare. A smaller cell is the smallest of its
family that meets those limits on the slow Liberty at its present load, with wires by half
perimeter at the slow corner's capacitance. Setup is not timed, so figures marked as upper
bounds hold only where the paths keep their slack.

=================  ===================================================  ======  ===================
Cause              What changes                                         um2     Basis
=================  ===================================================  ======  ===================
tie cells          1,370 ties and 744 buffers for 5,419 pins become     10,015  estimate
                   679 ties of 8 pins
scan_en tree       688 of 691 leaves and all 101 upper cells smaller    6,655   estimate
reset tree         169 of 177 leaves and all 27 upper cells smaller     1,622   estimate, recovery
                                                                                not timed
2-strength flops   810 of 817 to 1-strength                             1,470   upper bound
cells sized up     2,029 of 2,219 back toward their first size          7,608   upper bound
repair buffers     1,633 electrical and 335 setup repair buffers        5,692   upper bound
                   smaller
hold chains        7 chains as fewer delay cells                        54      estimate
clock tree         not counted, resized only with the clock check       0
spares, synthesis  kept, and synthesis is measured first            0
total                                                                   33,116
=================  ===================================================  ======  ===================

Together the causes give at most 33,116 um2 against the 34,971 um2 needed (34,970 unrounded):
18,346 um2 of estimates (ties, the two trees, hold) and 14,770 um2 of upper bounds that setup
may take back in part. The rest must come from synthesis that spends part of the +0.686 ns
sign-off slack on area, as the plan expects. The plan's estimates agree where it made them
(scan_en about 6,700, reset 1,700, flops 1,500, sizing 6,000 to 10,000, hold under 500). Ties
give twice its 5,000, because the buffers on the constant net go with them.

Outline check
-------------

``check-outline`` now holds utilization at 56.0% or below as a verdict. On the release 1.2
base's final DEF it fails::

    PASS die: 1962.24 x 1307.88 um (ratio 1.5003) at (0.00, 0.00, 1962.24, 1307.88), fixed at (0.00, 0.00, 1962.24, 1307.88)
    PASS core: 1939.20 x 1292.76 um (ratio 1.5000) at (11.52, 7.56, 1950.72, 1300.32), fixed at (11.52, 7.56, 1950.72, 1300.32)
    FAIL utilization: 57.39% against at most 56.0% (cells 912424 um2 of 877453 um2 allowed, SRAMs 526422 um2, core 2506920 um2, fill 969621 um2)
    OUTLINE CHECK FAILED: 1 items

The revision's final DEF gives the same line, since the metal-only change adds no cell. The
release 1.1 base passes at 55.72% (cells 870,555 um2). The fault run turns just enough
``fill_8`` cells into ``buf_4`` cells of the same width to pass the area allowed: one on the
1.2 base, and 477 when its steps were run by hand on the 1.1 base, which then failed at
877,478 um2 against 877,453 (56.00%). Both fault runs passed on a copy of the release 1.2
base's flow folder.

Not checked
-----------

* The estimates were not tried on a layout, and no timing was run for them.
* Sizing inside global placement is one row: the databases hold 2,488 cells up and 379 down
  where the log counts 3,159 and 1,665, because cells resized twice or removed later show once
  or not at all.
* The limit of a repair buffer is judged on half-perimeter wires. No placer buffer came out
  on the load limit.

Release 1.3
-----------

The flow of release 1.3 rebuilds the constant nets after placement's repair, sizes the scan_en
and reset tree leaves (and the local nets above them) for their load, places at a density of
0.85 and recovers area after routing, ahead of the routed repair. The breakdown counts that
recovery as a cause of its own. No database stands between the recovery and the repair after
it, so a cell that both resized counts once, at its net change, with the recovery, and the
target fails where the databases hold more resizing, buffers or removed cells than the logs.
The repeaters that the rebuild removes come and go within global placement and no database
holds them, so the tie cells row holds the ties that remain, and the report gives the count of
those repeaters.

``make area-breakdown`` on the build of run release-1.3 (a clean checkout of commit c70329d),
against the release 1.2 base:

====================  =========  =============  ============
Cause                 1.2 (um2)  1.3 (um2)      change (um2)
====================  =========  =============  ============
synthesis             722,245.5  722,245.5      0.0
scan                  78,280.5   78,280.5       0.0
electrical repair     38,205.8   26,316.1       -11,889.7
clock tree            25,272.8   24,022.7       -1,250.1
tie cells             15,050.4   4,964.2        -10,086.2
spares                13,067.3   13,760.4       +693.1
hold                  7,958.0    9,028.5        +1,070.5
setup sizing          6,254.2    4,028.0        -2,226.2
scan_en tree          6,248.8    1,378.9        -4,869.9
setup repair          -176.0     -431.8         -255.8
reset tree            -14.5      -1,061.4       -1,046.9
post-route repair     -5.4       0.0            +5.4
other                 36.3       54.4           +18.1
routed area recovery  0.0        -7,473.5       -7,473.5
total                 912,423.7  875,112.3      -37,311.4
====================  =========  =============  ============

The base holds 37,311 um2 less than release 1.2, 875,112 um2 or 55.91% of the core, 2,341 um2
under the 877,453 um2 that 56.0% allows. Most of it comes from four causes:

* Electrical repair gave 11,890 um2 at the higher density, mostly the placer's own buffers.
* The constant-net rebuild gave 10,086 um2. The 5,419 tied pins share 686 ties (243 of them
  new), and 742 repeaters behind the ties were removed in placement. Each SRAM's tied pins keep
  to ties of their own within 60 um.
* The routed area recovery gave 7,474 um2. It sized 2,361 cells down and 77 up.
* The scan_en tree gave 4,870 um2 and the reset tree 1,047 um2. The scan_en tree holds 806
  cells of 7,771 um2, 674 of them buf_2, where release 1.2 had 791 cells of 12,672 um2 of
  buf_4 and larger.

Hold took 1,071 um2 more, most of it after routing (191 hold buffers and delay cells,
2,522 um2): the routed repair pads every endpoint within its 0.05 ns margin, and the recovery
and the per-corner port budgets leave more of them there. The spares hold 693 um2 more: the
coverage groups follow the registers (16 here, 15 in release 1.2), and the pool gained a share
at bank 1's write enable. The most the causes can still give on this base is 7,265 um2 by the
estimates of the report, most of it upper bounds whose setup is unchecked. An earlier layout of
this release, at commit 6d8837e with 5 um of legalization margin for the spare reach, held
875,412 um2 (55.92%).
