Ajmer-TCR integration notes
===========================

Ajmer-TCR is hardened as one block, cell ``tcr``. Its die of 1,962.24 x
1,307.88 um was fixed at RTL freeze, with the core 7.56 um inside the bottom
and top edges and 11.52 um inside the left and right ones. The chip
places two instances of it, one per tuner, both from the same GDS. The block
has one clock (``clk``), one reset (``rst_n``), two supplies (``VDD``,
``VSS``) and no analog pins. Its ports and registers are specified in the
Ajmer-TCR interface document. Figures below name the run that made them
(see the run table in ``runs/``), mostly run release-1.7, which laid out
the base; run release-1.8 built the same base to the byte and laid out the
revision on it.

Placement and orientation
-------------------------

Both instances use the same GDS and the same views. We allow two
orientations:

=====  ==========  ==========================================================
DEF    Transform   Effect on the pins
=====  ==========  ==========================================================
N      R0          as drawn: samples west, symbols east, control south
FS     MX          the south pins move to the north edge, the west and east
                   pins keep their edges in reverse order along them
=====  ==========  ==========================================================

Each tuner's front end abuts the west edge, so we do not allow FN or S,
which would put the sample inputs on the east edge, nor a quarter turn,
which would make the block's TopMetal1 supply straps horizontal, parallel to
the chip's TopMetal2 straps, with no crossings to be fed from.

The arrangement that we tried (see Chip assembly trial) is the one we
recommend: tuner 0 placed N, tuner 1 above it placed FS, their drawn north
edges facing each other 21.00 um apart. No pin lies on the north edge, and
21.00 um is 50 Metal3 tracks of 0.42 um, so tuner 1's west and east pins
land on the tracks of tuner 0's. A gap of 20 um would put all of them
0.16 um off those tracks, since the die height is 3,114 tracks. Both lower
left corners should stay on the 0.48 um by 0.42 um track grid.

Halos and keep-outs:

* The abstract blocks Metal1 to TopMetal1 over the whole outline. Over the
  block the chip routes on TopMetal2 only.
* The signal pins sit on the die edge 0.84 um apart (west and east) and
  0.96 um (south). We ask for a placement halo of 10 um round the outline,
  as we keep round our own SRAMs, so that the chip's router can fan these
  rows out. The trial routed every pin straight out through that halo on
  the pin's own layer.

Power
-----

The block has no ring. Its supply pins are the vertical TopMetal1 straps of
its grid:

=====  =====  ========  ========  ============================  ====================
Net    Count  Width     Pitch     Centres (x, from the left)    Span (y)
=====  =====  ========  ========  ============================  ====================
VSS    26     2.2 um    75.6 um   25.12 um + k x 75.6 um        about 7 to 1,301 um
VDD    25     2.2 um    75.6 um   62.92 um + k x 75.6 um        7.34 to 1,300.54 um
=====  =====  ========  ========  ============================  ====================

The nets alternate every 37.8 um, the first VSS strap 13.6 um right of the
core's left edge. Inside, Metal1 rails join Metal5 straps (1.2 um every 40
rows in the core, 2.0 um every 20 um over each SRAM), which join these
straps. The SRAMs' ``VDDARRAY!`` is tied to ``VDD`` inside the block.

The drop figure assumes a chip grid of horizontal TopMetal2 straps in which
VDD and VSS alternate every 100 um, so each net has a strap every 200 um. The
first VDD strap is centred 50 um above the block's bottom edge as drawn, and
the first VSS strap 150 um above it. The analysis feeds the block at each
crossing of a TopMetal2 strap with a TopMetal1 strap of the same net, 175
points for VDD and 156 for VSS, each as an ideal source. The width and
resistance of the TopMetal2 straps are therefore the chip's part of the drop,
and each crossing needs its TopVia2 array.

* The limit is 3% per rail from the chip's supply to the block's cells, and
  the block's drop and the chip's add up.
* We hold the block to 0.5% per rail. The chip may then drop up to 2.5% per
  rail down to the crossings.
* Run release-1.7 measured 0.131% on VDD (1.57 mV) and 0.144% on VSS
  (1.72 mV) at the sustained workload, 58.1 mW a block in the sign-off power
  check. The worst VDD point is an output buffer at (1,949.7, 1,001.5) um,
  beside the ``sym_`` pins on the east edge, and the worst VSS point a clock
  leaf at (1,132.3, 15.4) um, on the south edge west of the loop-state RAM.
  Release 1.6 dropped 0.113% and 0.109%.
* In the chip assembly trial (below) tuner 0, placed N, meets the chip's
  straps at the block's own offsets, and tuner 1, placed FS 21.00 um above
  it, at others: VDD at block y 186.76 um + k x 200 um (150 points) and VSS
  at 86.76 um + k x 200 um (182 points). Measured by the sign-off command's
  own IR check with each instance's feed points, run release-1.7 gave
  tuner 0 0.131% on VDD and 0.144% on VSS, and tuner 1 0.126% and 0.128%.
  Both stay under our 0.5% share. Another arrangement should be measured
  the same way (``make check-assembly-ir``).

Pins
----

Every signal pin has a fixed place from release 1.4, the same in both
revisions and in every build: the pin table below, which ``make pin-table``
generates from the block's own table ``flow/pin_table.tsv``. Each pin is a
rectangle on the die edge, 0.72 x 0.2 um on Metal3 on the west and east
edges and 0.2 x 0.72 um on Metal2 on the south edge, centred on a track of
its layer. Every bus keeps its bits together in order, bit 0 at the lower
coordinate, and the pins of an edge stand two tracks apart (0.84 um west and
east, 0.96 um south). The order follows the data flow: the odd sample next to
the odd bank, the even sample next to the even bank, the symbols at the foot
of the output strip, and the scan, reset and configuration pins at the east
end of the south window, beside the configuration logic. The plan's
floorplan section gives the reasons.

Our own pin check holds the final DEF and the abstract of both revisions to
the table exactly (layer, shape, track and fixed status), and fails on a
table, a DEF or an abstract with one pin moved by a track. The supply pins
``VDD`` and ``VSS`` are the TopMetal1 straps (see Power).

.. include:: pin_table.rst

Clock
-----

``clk`` runs at 135 MHz (7.41 ns) in mode ``func`` and 50 MHz (20.0 ns) in
mode ``shift``. It enters at the middle of the south edge, where a ``buf_8``
drives a trunk to the core centre and the tree below it, which also clocks
the nine SRAM clock pins. The pin loads 9.6 fF at the slow corner as the
view gives it (10.0 fF typical, 10.5 fF fast). With the constraints'
``sg13g2_buf_4`` on the pin, the views read the block's ports within
0.72 ps of the netlist with its SPEF, inside the views check's 1 ps
bound on the optimistic side, so a chip's driver of that strength may time
the block from its views. A stronger first cell at the pin would load the
driver more (a ``buf_16`` reads about 17.5 fF). The constraints assume a
``sg13g2_buf_4`` driving it, so the chip's driver must give an edge at least
that fast.

Our own clock check, with that driver and the constraints' derates, reads:

==========  ===================  ==========  ========================
Corner      Insertion, latest    Skew        Run
==========  ===================  ==========  ========================
slow        1.432 ns             139 ps      release-1.7
typical     0.928 ns             108 ps      release-1.7
fast        0.642 ns             95 ps       release-1.7
==========  ===================  ==========  ========================

The Liberty views carry the latency as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``, without derates, so the chip's own
derates apply on top. At an edge of 0.097 ns on ``clk``, in the base views
of run release-1.7, written on each corner's scaled parasitics (see Views):

==========  ==========  ==========
Corner      Earliest    Latest
==========  ==========  ==========
slow        1.251 ns    1.383 ns
typical     0.808 ns    0.911 ns
fast        0.547 ns    0.638 ns
==========  ==========  ==========

The views that run release-1.2 shipped were written on the nominal
parasitics of that layout and gave 1.212 and 1.365 ns at the slow corner,
0.579 and 0.654 ns at the fast one, where its scaled parasitics give 1.243
and 1.397 ns, 0.565 and 0.640 ns.

The port budgets count from the mean clock arrival at the block's registers
(1.304 ns at the slow corner in run release-1.7), not from the pin.
The chip's tree should therefore reach the block's ``clk`` pin early by about
this latency against the chip registers that drive and sample the block's
ports.

Reset
-----

``rst_n`` is active low, asserted asynchronously and released through a
two-flop synchronizer in the block. The minimum reset is three clock cycles
with the clock running. While ``rst_n`` is low and for two cycles after it
rises, every control register, counter, valid bit and handshake flop is
cleared, so ``cfg_in_ready``, ``cfg_out_valid``, ``sym_valid`` and
``sym_pilot`` are low and no beat or sample is taken. The first access is
accepted in the third cycle after ``rst_n`` rises. Datapath registers and
SRAM contents are not cleared, and no output depends on them.

* The path from the ``rst_n`` pin to the synchronizer is bounded to 3.0 ns,
  and it has no removal check, because the release is resynchronized.
* Each instance can take a reset of its own. A reset of one does not reach
  the other.
* ``rst_n`` clears ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``,
  ``cfg_out_first``, ``cfg_out_last``, ``sym_valid`` and ``sym_pilot`` at
  once, between clock edges, so at that moment they change outside their
  port budgets. Logic that takes these ports and stays out of reset must be
  reset with the block, or must not act on them while the block's ``rst_n``
  is low.
* In mode ``shift``, ``scan_en`` holds the synchronized reset inactive, but
  ``rst_n`` still clears the synchronizer's two flops directly, and both are
  on the scan chains. ``rst_n`` must therefore be held high throughout mode
  ``shift``. A low ``rst_n`` holds those flops at 0, and their chain then
  shifts zeros from them onwards.

Scan and memory test
--------------------

Every flop is a scan flop, stitched by location into 8 chains, from
``scan_in[k]`` to ``scan_out[k]``. In run release-1.7 the base has 5,461
flops, 682 or 683 a chain, of which 68 are spare flops that hold 0. The
revision takes one spare flop for its new register, so both revisions have
the same chains. The chains shift at 50 MHz with ``scan_en`` at 1, which
also makes every clock gate pass the clock. ``scan_en`` must be 0 in mode
``func``. There is one clock, so the chains hold no lockup latch. The RTL
ties ``scan_out`` low, so a chip simulation of the chains needs the netlist
``tcr.v``.

The seven SRAMs have no memory BIST in this block. Each wrapper ties every
``*_BIST_*`` input low and ``*_DLY`` high, so the chip's memory test cannot
reach them. The configuration port reads the sample ring back through
``CAPTURE`` and the loop-state RAM through ``LOCK_RAM``. The pilot ring banks
are reached only through the symbol path.

Port budgets and constraints
----------------------------

In mode ``func`` the ports are budgeted as follows. Every port also has a
minimum delay of 0 ns, the constraints drive every input with
``sg13g2_buf_4``, and every output sees 10 fF (20 fF on the ``cfg_``
outputs).

==========================================================  ===========  =============
Ports                                                       Direction    Budget
==========================================================  ===========  =============
adc_valid, adc_i0, adc_q0, adc_i1, adc_q1                   in           3.0 ns
sym_ready                                                   in           3.3 ns
sym_valid, sym_i, sym_q, sym_pilot                          out          3.3 ns
cfg_in_valid, cfg_in_data, cfg_in_first, cfg_in_last,       in           4.0 ns
cfg_out_ready
cfg_in_ready, cfg_out_valid, cfg_out_data, cfg_out_first,   out          4.0 ns
cfg_out_last
scan_en, scan_in                                            in           2.964 ns
scan_out                                                    out          2.964 ns
rst_n                                                       in           3.0 ns to the
                                                                         synchronizer
==========================================================  ===========  =============

In mode ``shift`` every clocked port has 8.0 ns each way, 40% of the shift
period. No path runs from an input port to an output port.

The chip reads the constraint files of the views, ``tcr_func.sdc`` and
``tcr_shift.sdc``. The timer wrote them from our constraints on the routed
block. Each budget names the register nearest the mean clock arrival as its
``-reference_pin``, so the files need the netlist and no script, and they
name no path of our build machine. The files in ``constraints/`` source the
sign-off helper and are not for the chip. The Liberty views are written for
mode ``func``, and ``scan_en`` has no arc in them. The chip times mode
``shift`` at the block with the netlist, the SPEF and ``tcr_shift.sdc``.

Revisions
---------

Two revisions ship, and the chip takes one of them. ``tcr`` is the frozen
base. ``tcr_eco`` is the functional ECO on its routed database, with the
revised pilot-ring arbitration. Both keep the cell name ``tcr``, the
outline, the pins, the supply straps, the clock tree's buffers and the
constraints.
They differ in two places only:

* The symbol output's timing. In ``tcr`` a ring read that meets a write on
  one bank waits a cycle. In ``tcr_eco`` the read wins and the write waits in
  its word register, so symbols leave at a steadier rate.
* The ring read stall counter ``RING_STALLS``. It counts in ``tcr`` (1,427 in
  the sustained workload run, run release-1.8) and stays at 0 in
  ``tcr_eco`` (0 in the same run).

The revision is a metal-only change of the base. Its logic
takes spare cells that the base already holds, and it adds, removes, moves
and resizes no cell. The two GDS files differ only in Metal2 to Metal5 and
Via1 to Via4 (``make check-masks``, run release-1.8), so both revisions share
every base layer up to Metal1, and the choice between them is a set of eight
metal masks.

The Liberty libraries are named ``tcr_slow`` and so on for the base and
``tcr_eco_slow`` and so on for the revision, so that the chip's scripts can
tell the two apart.

Views
-----

``make views`` writes each revision's views into ``build/views/tcr/`` and
``build/views/tcr_eco/``, from a copy of that revision's routed block in
``build/flow/final/`` or ``build/eco/final/`` (``VIEWS_FROM_tcr`` and
``VIEWS_FROM_tcr_eco`` name other folders). ``make views-revision
REVISION=tcr`` builds one revision. The sizes are those of the base in run
release-1.4 (``make handoff``: 29 files and a manifest, 895 MB with both
revisions' databases and the ECO script).

==================  ========  ===========================================================
File                Size      Content
==================  ========  ===========================================================
tcr.gds             71 MB     layout, with the cells and SRAMs merged in, top cell tcr
tcr.lef             63 kB     abstract, with antenna figures on every signal pin
tcr.v               10 MB     netlist of the routed block, without supply pins
tcr_slow.lib        504 kB    timing view, 1.08 V, 125 C
tcr_typ.lib         486 kB    timing view, 1.20 V, 25 C
tcr_fast.lib        463 kB    timing view, 1.32 V, -40 C (SRAMs at -55 C)
tcr_slow.spef       62 MB     parasitics of the slow corner, capacitance 1.12 of nominal
tcr_typ.spef        62 MB     parasitics of the typical corner, the nominal extraction
tcr_fast.spef       62 MB     parasitics of the fast corner, capacitance 0.88 of nominal
tcr_func.sdc        80 kB     constraints of mode func
tcr_shift.sdc       80 kB     constraints of mode shift
==================  ========  ===========================================================

* Each timing view is written in a session of its own, at one corner, on
  that corner's SPEF and from our functional constraints without their
  driving cells, which would count into every arc.
* The abstract gives every input its partial metal areas, gate area, oxide
  model and cumulative area ratios, and every output its partial metal and
  diffusion areas. The supply pins carry none.

Parasitics
~~~~~~~~~~

The extraction rules of the kit's flow hold one model, the nominal one. Our
sign-off times each corner on that extraction with every wire capacitance
scaled: 1.12 at the slow corner, 1.00 at the typical and 0.88 at the fast
one. Each corner's SPEF ships at its scale, which ``*C_UNIT`` carries
(``1.12 PF`` in ``tcr_slow.spef``), and a comment on the file's second line
states it.

The SPEF files are scaled already and must not be scaled again. A chip flow
that applies its own corner scale to them times the block at 1.254 of
nominal at the slow corner and 0.774 at the fast one, and its flat timing on
the SPEF then disagrees with the Liberty views. The hand-off manifest lists
each file's scale with the same note.

Up to release 1.2 the three files were one nominal extraction, and each view
was written from it. The slow view then saw 1/1.12 of the wire capacitance
that sign-off times at the slow corner (10.7% less), and the fast view
1/0.88 of it (13.6% more). Against the flat block on the slow corner's
parasitics, that slow view of the release 1.2 base was up to 95 ps early in
clock-to-output and 37 ps early in clock insertion.

View check
~~~~~~~~~~

``make check-views``, which ``make signoff`` runs at both levels, reads each
corner's view in place of the block, as one instance in a top of the
block's ports, and times it against the flat routed block on the same SPEF
and the constraints that the view was written from. Both models count the
port delays from the clock edge at ``clk``, because the view has no
register to refer them to. Every port is compared: setup and hold at each
input, the latest and earliest clock-to-output arrival at each output, and
the earliest and latest clock insertion that the view states. It runs 42
conditions a corner with an ideal edge at ``clk`` (8,856 values): clock
edges of 0, 50 and 150 ps, data edges of 0 to 0.5 ns, and at each output the
constraints' load and ten loads from 5 fF up to the largest that its tables
index. The same data edges and loads are then timed with the constraints'
``sg13g2_buf_4`` driving ``clk`` (14 driven conditions, 2,948 values more),
as the chip will drive it. The clock insertion is compared at ideal edges
only. The check prints the capacitance that each view gives ``clk``.

Each quantity has a pessimistic side: later for the late clock-to-output
and the latest insertion, earlier for the early clock-to-output and the
earliest insertion, less slack for setup, hold and recovery. A view may be
up to 10 ps pessimistic and 1 ps optimistic against the flat block. The view
writer takes the driving cell's load index and keeps few points of it (at
the slow corner 7.4, 23.4, 180 and 300 fF on one output), and its tables read
up to 7.2 ps early between those points and, in the late group, up to 7.2 ps
late at them. So each corner's session also times the flat block at loads in
1 fF steps and clock edges in 25 ps steps, and ``scripts/views_load_index.py``
rebuilds each output's clock-to-output tables on the fewest points that stay
within 0.3 ps of it (4 to 13 loads an output). The 1 ps bound covers that
error with the derates and the Liberty's rounding. The largest differences
in run release-1.7, at the base:

==========  ====================  ==========================
Corner      Ideal clock edges     ``sg13g2_buf_4`` on ``clk``
==========  ====================  ==========================
slow        0.39 ps               0.71 ps
typical     0.49 ps               0.82 ps
fast        0.39 ps               0.48 ps
==========  ====================  ==========================

Each cell gives the largest difference either way over every port, load,
edge and quantity.

* The views' setup and hold checks hold our constraints' derates (5% early
  and late), while their clock-to-output and clock tree tables hold none.
  The check reads both models with those derates, and compares the
  insertion without them, as the view states it. A chip that times the
  views with other derates moves the outputs and the insertion, not the
  input checks.
* ``rst_n`` is bounded only by a ``set_max_delay -ignore_clock_latency`` to
  the synchronizer, which a Liberty check cannot carry. The view gives it a
  recovery check against ``clk`` like a data input, and the check compares
  that recovery with the flat block's, at an input delay of 0.
* The views are written for mode ``func`` and transitions up to 0.5 ns.
  Mode ``shift`` and slower edges were not compared.
* A view lumps the capacitance of ``clk`` in one figure, where the flat
  block's driver sees the clock wire's resistance, so a large first cell at
  the pin reads later through the view at every port once the pin is
  driven. On the release 1.4 layouts, whose pin was an ``sg13g2_inv_16``
  (47.00 fF rising at the slow corner), the driven conditions read 3.4 to
  4.8 ps later through the views and failed the 1 ps optimistic bound. With
  the ``buf_8`` at the pin the driven conditions read within 0.82 ps either
  way at every port and corner (run release-1.7), and the chip can time
  the views with its real clock driver.
* The check fails on the fast view in place of the slow one, on a slow view
  written from the nominal parasitics, on a view whose early
  clock-to-output is 3 ps late and on a view whose ``clk`` reads 40 fF more
  (``make check-views-fault``).
* Each view is written in a session that holds one corner's libraries, and
  the session stops if a cell stands in two libraries (``make views-fault``
  loads the fast libraries beside the slow ones).

``make handoff`` gathers both revisions' databases (``tcr.odb``, ``tcr.def``)
and views, the ECO script and its patch into ``build/handoff/``, with
``manifest.tsv`` listing each file's size and SHA-256 sum, and each SPEF's
corner and scale. It fails if any of them is missing, or if a SPEF states no
scale in its header.

Chip assembly trial
-------------------

``make check-assembly``, which ``make signoff`` runs for each revision,
builds a two-instance chip from the hand-off files of that build alone and
checks it. It is a check of the hand-off, not a design of the chip, and its
settings are in ``tests/cases/assembly/arrangement.tcl``.

* Arrangement: cell ``tcr_assembly``, die 2,042.88 x 2,717.40 um, tuner 0
  (``u_tuner0``) placed N at (40.32, 40.32) um and tuner 1 (``u_tuner1``)
  placed FS at (40.32, 1,369.20) um, 21.00 um above it. Each signal pin of
  each instance has a chip port of its own (``t0_`` and ``t1_`` before the
  block's port name) on the nearest chip edge, straight across from it.
* Routing: the chip's router reads each instance as its LEF abstract and
  routes all 254 nets, each a straight wire of about 40 um on the pin's own
  layer through the halo, with no violation and no antenna fault.
* Grid: 26 horizontal TopMetal2 straps, 28 um wide, across both instances,
  VDD and VSS alternating every 100 um, the first VDD strap centred 50 um
  above tuner 0's bottom edge. The width stays under the 30 um from which
  TopMetal2 needs slits (Slt.c) and covers 25.7% of the die, over the kit's
  25% (TM2.c). Each crossing with a TopMetal1 strap of the same net holds a
  TopVia2 array of 14 cuts, 663 arrays in all. Every TopMetal1 strap of both
  instances is fed only from its own net, by 6 or 7 arrays.
* Layout: the assembly's GDS holds the block's GDS once, referenced twice.
  The kit's DRC deck, main rules without the density and extra rules, on a
  copy in which the SRAMs keep only Metal2 to Metal4 (their pins and supply
  stripes), as the block's own sign-off leaves their interiors out: no
  marker from 590 rules in 1,193 s (run release-1.7, base).
* Abstract: the LEF agrees with the GDS in outline, in every pin's layer,
  shape and label, and its obstructions cover every other shape on Metal1 to
  TopMetal1. The obstructions cover the whole outline on each of those
  layers, the pins included; the trial's router reached every pin through
  them.
* Timing: the chip netlist with one chip clock on ``t0_clk`` and
  ``t1_clk``, and the block's port budgets at the chip ports counted from
  that clock, is timed at three corners, once with each instance as its
  Liberty view and once as its netlist with its SPEF read for its instance
  path, with the chip's routes extracted in both. Every chip port agreed
  within the views check's bounds; the largest difference was 0.31 ps (run
  release-1.7), with ideal edges at the chip clock ports and with the
  driver on them. The driven condition puts the constraints'
  ``sg13g2_buf_4`` on ``t0_clk`` and ``t1_clk``, under the same bounds. On
  the release 1.4 assembly the views
  read every chip port 2.8 to 4.1 ps later than the netlists there, because
  a Liberty pin is one lumped capacitance where the netlist sees the clock
  wire's resistance, and failed the 1 ps optimistic bound. With the small
  first cell of release 1.5 they meet it (runs release-1.5 to release-1.7).
* Static drop: see Power.

What the chip must still do, and what the trial did not check:

* Density is the chip's fill to complete. The block carries no fill, and
  ``make density`` records the kit's density deck on each revision (run
  density-1.7, the base, and density-1.8, the revision, SRAMs black-boxed as
  in the block's DRC). No maximum rule has a marker at either level. At the
  base Activ covers 33.9% of the die with the SRAMs' interiors (at most 55%)
  and 38.7% of its densest 800 um window (at most 65%), and
  Metal1 33.7% of its densest window (at most 75%). The minimum rules are
  the chip's: Activ 33.9% globally against 35%, Metal1 to Metal5 26.6%,
  12.7%, 16.1%, 13.6% and 9.7% against 35%, windows of Metal2 to Metal5 down
  to 6.9% against 25%, TopMetal1 5.65% (the block's supply straps) and
  TopMetal2 0% against 25%.
* The SRAMs' interiors were not checked, as in the block's own DRC.
* The trial holds only N and FS, the two orientations that we allow, and
  its ports stand straight across from the pins. Chip routes that turn
  inside the halo, or run closer than the trial's, were not tried.
* Mode ``shift``, transitions over 0.5 ns and the chip's own clock tree
  were not timed.

