Ajmer-TCR integration notes
===========================

Ajmer-TCR is hardened as one block, cell ``tcr``. Its die of 1,962.24 x
1,307.88 um was fixed at RTL freeze, with the core 7.56 um inside the bottom
and top edges and 11.52 um inside the left and right ones. The chip
places two instances of it, one per tuner, both from the same GDS. The block
has one clock (``clk``), one reset (``rst_n``), two supplies (``VDD``,
``VSS``) and no analog pins. Its ports and registers are specified in the
Ajmer-TCR interface document. Figures below name the run that made them
(see the run table in ``runs/``), mostly run release-1.3.

Placement and orientation
-------------------------

Both instances use the same GDS and the same views. We allow these
orientations:

=====  ==========  ==========================================================
DEF    Transform   Effect on the pins
=====  ==========  ==========================================================
N      R0          as drawn: samples west, symbols east, control south
FS     MX          the south pins move to the north edge, the west and east
                   pins keep their edges in reverse order along them
FN     MY          samples east, symbols west, the south pins keep their
                   edge in reverse order (``clk`` stays in the middle)
S      R180        both of the above
=====  ==========  ==========================================================

We do not allow a quarter turn. It would make the block's TopMetal1 supply
straps horizontal, parallel to the chip's TopMetal2 straps, and the block
would then have no crossings to be fed from. The block's own DRC and LVS ran
on the block as drawn. The chip's DRC covers the mirrored instances.

Halos and keep-outs:

* The abstract blocks Metal1 to TopMetal1 over the whole outline. Over the
  block the chip routes on TopMetal2 only.
* The signal pins sit on the die edge as close as 0.84 um apart (west and
  east) and 0.96 um (south). We ask for a placement halo of 10 um round the
  outline, as we keep round our own SRAMs, so that the chip's router can fan
  these rows out.
* No pin lies on the north edge as drawn. Two instances can therefore stand
  with their drawn north edges facing, one placed N and the one above it FS,
  with only the halo between them.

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
* Run release-1.3 measured 0.105% on VDD (1.26 mV) and 0.136% on VSS
  (1.63 mV) at the sustained workload, 57.4 mW a block in the sign-off power
  check (57.5 mW for ``tcr_eco``, 0.105% and 0.136%). The worst VSS point is a clock leaf buffer
  at (728.1, 620.2) um in the densely placed centre; release 1.2, placed at a
  lower density, dropped 0.107% on VSS. The worst VDD point is a port buffer
  at (12.5, 676.5) um, at the sample input on the west edge.
* With other strap offsets, as in a mirrored instance whose drawn bottom edge
  is on top, the feed rows move by up to half a pitch. We have not measured
  the drop for that. The chip should keep the offsets in the block's own
  coordinates where it can.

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
mode ``shift``. It enters at the middle of the south edge and a trunk carries
it to a tree at the core centre, which also clocks the nine SRAM clock pins.
The pin loads 43 fF at the slow corner. The constraints assume a
``sg13g2_buf_4`` driving it, so the chip's driver must give an edge at least
that fast.

Our own clock check, with that driver and the constraints' derates, reads:

==========  ===================  ==========  ========================
Corner      Insertion, latest    Skew        Run
==========  ===================  ==========  ========================
slow        1.553 ns             166 ps      release-1.3
typical     1.004 ns             122 ps      release-1.3
fast        0.698 ns             88 ps       release-1.3
==========  ===================  ==========  ========================

The Liberty views carry the latency as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``, without derates, so the chip's own
derates apply on top. At an edge of 0.097 ns on ``clk``, in the base views
of run release-1.3, written on each corner's scaled parasitics (see Views):

==========  ==========  ==========
Corner      Earliest    Latest
==========  ==========  ==========
slow        1.235 ns    1.396 ns
typical     0.792 ns    0.908 ns
fast        0.552 ns    0.636 ns
==========  ==========  ==========

The views that run release-1.2 shipped were written on the nominal
parasitics of that layout and gave 1.212 and 1.365 ns at the slow corner,
0.579 and 0.654 ns at the fast one, where its scaled parasitics give 1.243
and 1.397 ns, 0.565 and 0.640 ns.

The port budgets count from the mean clock arrival at the block's registers
(1.39 ns at the slow corner in run release-1.3), not from the pin.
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
* In mode ``shift``, ``scan_en`` holds the synchronized reset inactive.

Scan and memory test
--------------------

Every flop is a scan flop, stitched by location into 8 chains, from
``scan_in[k]`` to ``scan_out[k]``. In run release-1.3 the base has 5,457
flops, 682 or 683 a chain, of which 64 are spare flops that hold 0. The revision
takes one spare flop for its new register, so both revisions have the same
chains. The chains shift at 50 MHz with ``scan_en`` at 1, which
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
  the sustained workload run of release-1.0) and stays at 0 in ``tcr_eco``
  (0 in the same run).

From release 1.2 the revision is a metal-only change of the base. Its logic
takes spare cells that the base already holds, and it adds, removes, moves
and resizes no cell. The two GDS files differ only in Metal2 to Metal5 and
Via1 to Via4 (``make check-masks``, run release-1.3), so both revisions share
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
release-1.3 (29 files and 829 MB with both revisions' databases and the ECO script).

==================  ========  ===========================================================
File                Size      Content
==================  ========  ===========================================================
tcr.gds             71 MB     layout, with the cells and SRAMs merged in, top cell tcr
tcr.lef             67 kB     abstract, with antenna figures on every signal pin
tcr.v               10 MB     netlist of the routed block, without supply pins
tcr_slow.lib        424 kB    timing view, 1.08 V, 125 C
tcr_typ.lib         431 kB    timing view, 1.20 V, 25 C
tcr_fast.lib        433 kB    timing view, 1.32 V, -40 C (SRAMs at -55 C)
tcr_slow.spef       62 MB     parasitics of the slow corner, capacitance 1.12 of nominal
tcr_typ.spef        62 MB     parasitics of the typical corner, the nominal extraction
tcr_fast.spef       62 MB     parasitics of the fast corner, capacitance 0.88 of nominal
tcr_func.sdc        74 kB     constraints of mode func
tcr_shift.sdc       74 kB     constraints of mode shift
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
the earliest and latest clock insertion that the view states. Each value
must agree within 10 ps, and the table of every port is kept in
``build/views/check/``. The largest differences in run release-1.3 (the
same at both revisions within 0.01 ps) were:

==========  ===============  ===========  ============  ==========
Corner      Input setup and  Output,      Output,       Clock
            hold             latest       earliest      insertion
==========  ===============  ===========  ============  ==========
slow        0.01 ps          6.4 ps       1.9 ps        0.00 ps
typical     0.01 ps          2.2 ps       1.1 ps        0.00 ps
fast        0.01 ps          1.7 ps       1.0 ps        0.00 ps
==========  ===============  ===========  ============  ==========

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
* The check fails on the fast view in place of the slow one and on a slow
  view written from the nominal parasitics (``make check-views-fault``).

``make handoff`` gathers both revisions' databases (``tcr.odb``, ``tcr.def``)
and views, the ECO script and its patch into ``build/handoff/``, with
``manifest.tsv`` listing each file's size and SHA-256 sum, and each SPEF's
corner and scale. It fails if any of them is missing, or if a SPEF states no
scale in its header.
