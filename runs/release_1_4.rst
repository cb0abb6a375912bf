Release 1.4
===========

Release 1.4 freezes the block's signal pins in a committed table (P1), lays the base out again
on them, runs the floorplan check on the final databases of both levels (P2, A5), holds the
views to signed bounds at chip loads (P3, A3), and tries the hand-off the way the chip will use
it, in a two-instance chip assembly (P4, A1, A2). The RTL, the ECO patch, the outline and the
locked testbench are those of release 1.3.

Pin table
---------

``scripts/pin_table.py`` writes ``flow/pin_table.tsv`` from three edge orders, and the
floorplan places each of the 127 signal pins from it with its shape, layer and track, fixed.
Each edge runs at one pitch of two tracks, every bus in bit order with bit 0 lowest, each group
inside its release 1.3 window (plan, Floorplan, clock and power):

=====  =======  =====================================================  ================
Edge   Layer    Order from the lower coordinate                        Places (um)
=====  =======  =====================================================  ================
west   Metal3   adc_i1, adc_q1, adc_valid, adc_i0, adc_q0              y 636.72-670.32
east   Metal3   sym_ready, sym_valid, sym_pilot, sym_i, sym_q          y 984.06-1005.90
south  Metal2   scan_in, scan_en, scan_out, rst_n, cfg_in, cfg_out     x 1100.16-1154.88
south  Metal2   clk                                                    x 981.12
=====  =======  =====================================================  ================

The south group stands at the east end of its window, where release 1.3's pin placer had put
the ``cfg_`` pins beside the configuration logic. The pin check holds the final DEF and the
abstract of both levels to the table exactly, and the floorplan check holds the placed and the
final DEF to it. Its fault runs move ``sym_q[11]`` one track up in a copy of the table, of the
DEF and of the abstract, and each fails on the table's verdict. The first fault run on the
abstract passed: its edit had matched the pin's name as a pattern, in which the brackets are a
character class, and left the abstract unchanged. The edit now matches the name as a word.

Layout on the frozen pins
-------------------------

Each trial built the base from the release 1.3 netlist to the final database at 8 threads,
with the changes of the rows above it unless a row says otherwise. Cells are the standard-cell
area without fill; the limit at 56.0% is 877,453 um2. Setup is the flow's worst slack on
extracted wires at the slow corner, and the insertion delay is the clock check's.

==========================================================  ==========  =======  ========  ==========
Trial                                                       Cells um2   Util.    Setup     Insertion
==========================================================  ==========  =======  ========  ==========
release 1.3 base                                            875,112     55.91%   +0.104    1.553 ns
frozen pins, release 1.3 settings                           881,826     56.17%   +0.095    1.633 ns
setup margin after the tree 0.10 ns (was 0.30)              878,190     56.03%   +0.120    --
and no setup repair after the tree where the margin holds   878,859     56.06%   +0.084    --
setup margin 0.10 ns, placement density 0.90 (was 0.85)     874,789     55.89%   +0.036    --
and the routed second pass repairs setup too, the release   874,795     55.89%   +0.106    1.567 ns
==========================================================  ==========  =======  ========  ==========

On the frozen pins the release 1.3 settings came out 6,714 um2 larger. The area breakdown put
3,794 um2 of it in the repair stage after the tree, which had done nothing in release 1.3: five
endpoints read under the 0.30 ns margin on placed estimates (worst +0.223 ns), and the repair
then sized 6,352 cells across the design, most on paths that met, and rebuilt 709 cones.
The rest was layout noise of the size that the plan review foresaw (A4): 61 more tree cells
(+1,460 um2), 30 more spare cells (+345 um2) and 976 um2 more electrical repair.

- The margin after the tree covers what the placed picture lacks before routing. On both
  layouts measured, the routed extraction read the worst setup at or above the placed
  estimate (release 1.3 +0.573 against +0.493 ns, the first trial +0.621 against +0.592 ns),
  and the routed recovery spends all slack over its 0.10 ns margin anyway. At 0.10 ns the
  repair after the tree still sized 4,008 cells (it aims past its margin by about 1% of the
  period), and the area fell by 3,636 um2, not enough.
- Skipping that repair where the placed slack meets the margin gave 669 um2 more, since the
  routed repair then sized up more, and was taken back.
- Release 1.3's trials took area out with each step of placement density (0.75, 0.80, 0.85:
  888,143, 881,566, 876,972 um2), by shortening the wires that electrical repair buffers. At
  0.90 the electrical repair fell by 1,537 um2 and the tree by 909 um2 against the first
  trial. Global routing left 4 gcell edges of Metal2 one track over their adjusted capacity,
  each with free tracks, and detailed routing ended with no violation. The base came to
  874,789 um2, 2,664 um2 under the limit.
- At 0.90 one path of the pilot phase's CORDIC, which the routed setup repair had left at its
  0.10 ns margin on estimated wires, came back at +0.036 ns once routed. The routed repair's
  second pass, which had mended only slew and load limits, now also repairs setup where a
  path is under the routed margin after the second extraction, and the path ends at
  +0.106 ns for 6 um2.

The clock tree's latest sink is again below the pilot phase's product gate, at 1.567 ns
(release 1.3: 1.553 ns); it stays the open item (P5).

Floorplan check in sign-off
---------------------------

``make signoff`` runs the floorplan check on the final DEF of each level (``check-floorplan-final``,
``eco-check-floorplan``) with CI's three bad layouts at both levels: a turned macro, spare group
g05 removed and a spare flop behind a clock gate. On the routed DEF the check also holds fill
cells out of the macro halos and judges the routing layers on real wires. The ECO's reports now
list every spare that the patch mapping and the timing repair take, by name, cell and what it
serves (``taken_spare`` lines in ``eco_route.txt`` and ``eco_timing.txt``); the revised DEF and
netlist came out identical to those of the scripts without these lines. On the revision the
spare verdicts apply to every spare not on the list, and each listed spare must exist, be of
its listed cell and be in use. Two more fault runs fail at the revision: a list without one
taken spare (``spare_ties``) and a list with a free spare (``spare_taken``). The reach is judged
on every group, since the revision moves no cell; the reach of the groups that are still whole
is printed as a note. Release 1.3's ECO took 43 spares by this count, 32 for its mapped gates
and clones and 11 buffers of its timing repair.

Views check
-----------

The view writer has no option for its load index: it takes the driving cell's load axis with
the port's own load as the first point and keeps few points (slow ``sym_valid`` rise: 7.4, 23.4,
180 and 300 fF). Against a sweep of the flat block in 1 fF and 25 ps steps, its tables read up
to 7.2 ps early between their points, and its late group 0.6 to 7.2 ps late at them, which was
release 1.3's 6.4 ps. Each corner's session now sweeps the flat block without derates, and
``scripts/views_load_index.py`` rebuilds each output's clock-to-output tables on the fewest
points that keep every chord within 0.3 ps (4 to 13 loads). The check states the pessimistic
side of each quantity and holds it to 10 ps, and the optimistic side to 1 ps, which covers the
rebuilt tables' 0.63 ps with derates and the Liberty's rounding (``mk/views.mk``). It runs 42
conditions a corner: clock edges of 0, 50 and 150 ps, data edges up to 0.5 ns, the constraints'
loads and ten loads up to the largest each output indexes.

Measured, release 1.3's early clock-to-output read 1.0 to 1.9 ps early, the pessimistic side for
hold, and not late as finding A3 had it. The fault runs fail on the fast view against the slow
block (every kind), on a view of the nominal parasitics (every kind) and on a view whose early
clock-to-output is 3 ps late: all 3,564 early rows fail on the optimistic side and no other row.
Raising the early group alone changed nothing, since the timer takes the earlier of an output's
two groups as early, so the fault copy raises both, and its late rows read 3 ps pessimistic,
inside the 10 ps.

Chip assembly trial
-------------------

``make check-assembly`` builds a chip of two instances from each revision's hand-off files and
checks it (integration notes, Chip assembly trial). Its arrangement is in
``tests/cases/assembly/arrangement.tcl``: tuner 0 placed N at (40.32, 40.32) um, tuner 1 placed
FS 21.00 um above it, a die of 2,042.88 x 2,717.40 um, 26 TopMetal2 straps 28 um wide. The gap
of 50 Metal3 tracks keeps tuner 1's pins on tuner 0's tracks; its fault run with 20.00 um fails
at the layout step on a chip pin off its track.

The sign-off command's own abstract check (``lef``) belongs to the cell-library kind and stopped
on this block after 413 s for want of a cell schematic, having checked only the size, so the
abstract is held to the GDS by a small script of our own. The kit's DRC runner has no black
boxes, so the assembly DRC reads a copy in which the SRAMs keep only Metal2 to Metal4. Its first
form passed a stopped run as clean, and the verdict now also needs the runner's end and every
table. The runner gives every part all cores unless told otherwise, so each part has one
thread, and the deck is split in 8 parts. The DRC fault run reads only a window of the chip's
west margin round its injected wire, 17 s against 19 minutes for the whole assembly.

The static drop runs the sign-off command's own IR check (``--only ir``) on a copy of the
level's configuration with each instance's feed points, about 4 minutes an instance. Tuner 0 is
fed exactly at the block's assumed grid and reads the block's own figures; tuner 1 (FS) is fed
at VDD block y 186.76 um + k x 200 um (150 points) and VSS 86.76 um + k x 200 um (182 points).
The fault run feeds each rail of tuner 1 at one point in its lower-left corner and reads over
10%.

Release run
-----------

Run release-1.4 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
684073c, 128 minutes on 8 threads. Its base DEF is identical to that of the last layout
trial, and run drc-extra-1.4 (``make drc-extra-tcr`` and ``drc-extra-tcr_eco``) ran the kit's
extra rules on the GDS files of that trial build, whose final DEFs have the same sums as the
release run's at both levels: no marker at either level (1,047 and 1,049 s).

::

    SIGNOFF PASS tcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tcr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS utilization: 55.89% against at most 56.0% (cells 874795 um2 of 877453 um2 allowed, ...)
    OPEN clock  insertion 1.567 ns at the slow corner against 1.5 ns ...
    PASS timing correlation: every endpoint within 0.030 ns of sign-off
    PASS spare_reach: farthest register 141.0 um from a group (...), limit 150.0 um
    PASS spare_taken: 41 spares listed as taken by the ECO's reports, each in use
    PASS pin_table: 127 signal pins in the DEF build/eco/final/tcr.def, 127 in the table
    PASS assembly-drc tcr tcr_assembly.gds: no marker from 590 rules in 37 tables of the main deck in 1100 s
    PASS assembly-ir tcr u_tuner1 VSS: 0.1134 % (1.36 mV), at most 0.5 %; ...
    PASS check-assembly-timing tcr: every chip port of the views agrees with the netlists at every corner
    PASS assembly-drc tcr_eco tcr_assembly.gds: no marker from 590 rules in 37 tables of the main deck in 1278 s
    PASS check-assembly tcr_eco: ... check-assembly-drc=1280.7 check-assembly-ir=788.3 ...
    eco: 0 cells added, 0 removed, 0 moved, 0 resized (41 spares taken)
    PASS masks: 8 layers differ, none outside the metal stack (114 s)

==========================================  ================  ================  ================
Figure                                      Release 1.3       Release 1.4 tcr   Release 1.4
                                                                                tcr_eco
==========================================  ================  ================  ================
cells (um2), utilization                    875,112, 55.91%   874,795, 55.89%   874,795, 55.89%
setup, slow corner                          +0.104 ns         +0.108 ns         +0.108 ns
hold, fast corner                           +0.090 ns         +0.098 ns         +0.098 ns
shift setup, slow corner                    +2.602 ns         +2.603 ns         +2.603 ns
power, sustained workload                   57.36 mW          57.51 mW          57.61 mW
static drop, VDD and VSS                    0.105%, 0.136%    0.105%, 0.110%    0.105%, 0.110%
clock insertion, slow corner                1.553 ns          1.567 ns          1.568 ns
clock skew and slew                         166 ps, 124 ps    179 ps, 124 ps    179 ps, 124 ps
worst data transition, slow corner          0.435 ns          0.462 ns          --
spare cells                                 1,172             1,157             41 taken
views, worst pessimistic / optimistic       6.4 ps, unsigned  0.56 / 0.62 ps    0.56 / 0.62 ps
ring read stalls                            1,427 / 0         1,427             0
==========================================  ================  ================  ================

The worst setup endpoints are the derotator's common products from the interpolator, the pilot
phase's CORDIC and the timing NCO position; the worst hold endpoints are scan inputs of the lock
detector's record registers behind the loop-state RAM's read registers, and the symbol output's
ready register. The flow's 20 worst endpoints of each mode and every output port agree with
sign-off within 2.5 ps.

In the chip assembly trial, at both levels: 254 nets routed with no violation, every TopMetal1
strap fed only from its own net by 6 or 7 TopVia2 arrays (663 in all), no DRC marker from 590
main rules, the abstract equal to the GDS, every chip port of the views within 0.28 ps of the
netlists, and each instance's drop at its own strap offsets within the 0.5% share:

The trial's steps took, in seconds of the release run:

==========  =====  ========  =====  ======  ======  ======
Level       Build  Abstract  DRC    Drop    Supply  Timing
==========  =====  ========  =====  ======  ======  ======
tcr         8      67        1,101  677     1       22
tcr_eco     10     77        1,281  788     1       25
==========  =====  ========  =====  ======  ======  ======

==========  ==========  ===================  ===================
Level       Instance    VDD                  VSS
==========  ==========  ===================  ===================
tcr         u_tuner0    0.105% (1.26 mV)     0.110% (1.32 mV)
tcr         u_tuner1    0.105% (1.26 mV)     0.113% (1.36 mV)
tcr_eco     u_tuner0    0.105% (1.26 mV)     0.110% (1.32 mV)
tcr_eco     u_tuner1    0.105% (1.26 mV)     0.114% (1.36 mV)
==========  ==========  ===================  ===================

``make handoff`` in the same build gathered 29 files and a manifest (895 MB); each view copy now
must equal its source, and the revision's GDS in the hand-off equals ``build/eco/final/tcr.gds``
(release 1.3's hand-off copy of it had been cut short on a full disk).

Not run or not checked: the density rules and the SRAMs' interiors in the assembly, the FN and S
orientations (no longer allowed), chip routes other than straight across the halo, the chip
clock ports driven by a real cell in the chip timing (a ``buf_4`` makes the views up to 2.0 ps
optimistic, over the 1 ps bound), mode ``shift`` and transitions over 0.5 ns in the views, and
equivalence with ``scan_en`` high. 665 of 18,009 compare points of the rtl check rest on random
simulation.
