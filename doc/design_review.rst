Design review
=============

The plan was reviewed before design work by reading and arithmetic on
concrete cases, with no flow run. Each finding below shows a failing case;
the plan was corrected for every one. A second reading of the plan and the
requirements gave cases C1 to C6, and the closed-loop model gave M1. The
last column names the bench run (``+test=NAME`` of the top-level bench), unit
test or flow run that covers the case.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 38 36 20

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - R1
     - DVB-S2 8PSK normal frames with pilots are 22,194 symbols, so a fixed
       1,476-symbol grid drifts 54 symbols a frame and estimates on data.
       Moving only the origin leaves 3,006 symbols between the last block
       of one frame and the first of the next, more than the ring holds.
     - Frame grid from queued descriptors (slots, pilot flag); the header
       is a phase reference, so the longest open span is 1,535 symbols.
     - ``frames_mix``; back-end unit test of the grid
   * - R2
     - At 72 Msym/s a held position of 0.02 and a correction of -0.05 put
       the position outside a five-sample window, or wrap it if unsigned,
       which skips interpolants and swaps on-time parity.
     - Signed position, correction clamped to half a sample, step clamped
       to 1.25 to 15, six-sample window.
     - front-end unit test (position driven below zero); ``workload``
   * - R3
     - Reset clears control only: with step 0 the NCO runs before
       configuration and outputs depend on power-up values.
     - Run bit cleared by reset and capture, valid bit on every stage,
       reader starts after the lag, lock detector walks only records
       written since the start.
     - ``reset`` (loops started after idle traffic); sign-off gate
       simulation from random starts and all ones; four-state check of the
       RTL and the final netlist (``make check-four-state``)
   * - R4
     - 8PSK with pilots off: a fourth power of data blocks rotates symbols
       by up to a whole 8PSK step.
     - Pilot flag per descriptor; without pilots the ring is a fixed delay
       and only the carrier NCO derotates. A full ring releases its oldest
       period with the estimate held, counted.
     - ``pilots_off``, ``missing_pilot``

Moderate
--------

.. list-table::
   :header-rows: 1
   :widths: 6 38 36 20

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - R5
     - An origin written 1,000 symbols into a period whose next block ends
       1,200 later leaves 2,200 symbols open, and the tail is overwritten.
     - An origin write closes the open period at once, released with the
       latest estimate held.
     - ``grid_origin``
   * - R6
     - With the reader 1,200 symbols into period j and sym_ready low for
       1,570 cycles, the estimate after period j+1 arrives while period j
       still needs both of its estimates.
     - Estimate queue tagged by period (four entries, see C4).
     - ``backpressure``
   * - R7
     - A reset after a write header makes the next data beat parse as a
       header; a cut response has no last beat.
     - First and last markers; after reset the decoder drops beats until a
       first beat; a cut packet is lost both ways.
     - ``reset``; control unit test (reset at every beat position)
   * - R8
     - The ECO's two flops would take a clock leaf near the arbiter from 8
       to 9 sinks, and the frozen tree allows no new buffer.
     - Leaves within 100 um of the pilot arbiter carry at most 6 sinks.
     - clock-tree check on the routed block (``make check-clock``, run
       signoff-taps5: 45 leaves near the arbiter, none over 6 sinks)
   * - R9
     - A pilot block flush in the north-east corner leaves no room for the
       reader and output, and Metal5 over the banks cannot turn south.
     - A strip of about 200 um between the pilot block and the east edge,
       with the symbol pins beside it.
     - placement density and congestion at the east mouth (flow record)
   * - R10
     - About 4,500 flops at a fan-out of 8 need 4 or 5 levels, and a gate
       cannot drive 8 flops within the slew limit, so 1.2 ns and 150 ps
       cannot be met.
     - 1.5 ns of insertion and 300 ps of skew, a buffer after every gate,
       gated branches balanced by hand.
     - clock-tree check on the routed block (``make check-clock``, run
       signoff-taps5: 1.291 ns, 139 ps, worst slew 118 ps)
   * - R11
     - Ties, 1,368 tied SRAM inputs and about 400 hold cells add 3,500 to
       5,000 cells and lift utilization at the planned outline.
     - Sizing parameter matched to logic cells without buffers and ties;
       these cells carried in the area estimate.
     - synthesis count by prototype length (``runs/prototype_taps.rst``);
       outline measured on the routed block (``make check-outline``, run
       signoff-taps5: 56.24%)

Less serious, taken into the plan
---------------------------------

- The carrier loop delay is 14 cycles, because the phase lookup is aligned
  with the Farrow output.
- At low symbol rates the wait for the next strobe adds up to one symbol;
  the 20-cycle figure counts the pipeline only.
- The timing NCO advances only when the window takes a pair, so a gap in
  adc_valid stalls it.
- Capture is allowed only while the loops are stopped, because it takes the
  second SRAM port from the window.
- The SRAM access time leaves about 1.3 ns after DOUT, so the read data is
  registered at the macro.
- Status fields wider than 16 bits are snapshotted when their read starts.
- The spare cells hold no flops; the ECO's two flops are new cells.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 36 20

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - C1
     - A tilt of 0.1 dB between the band edges biases the power-difference
       detector, so the frequency loop settles far outside the unwrap
       bound (the model gives Rs/550). Flat-spectrum tests pass.
     - Fine frequency path: with FINE_FREQ the carrier loop takes the phase
       slope inside each reference block, which no tilt moves.
     - model tilt runs; ``workload``, ``slow_10``, ``frames_mix``
   * - C2
     - Fourth-power estimates at 1 dB Es/N0 (QPSK 1/2) slip by quarter
       turns in about 7% of pilot periods, and each slip persists.
     - Pilots descrambled with the physical-layer sequence and the SOF
       with its known symbols, summed coherently, unwrapped modulo a turn.
     - model statistics over 2,299 periods (0 slips); ``frames_mix`` with
       scrambling code 7
   * - C3
     - Corrections that arrive while adc_valid is low add up and push the
       position to -1.8, outside the window.
     - Corrections collect in an accumulator; each taken pair applies at
       most half a sample.
     - front-end unit test (corrections while stalled)
   * - C4
     - S = 180 with pilots gives a 450-symbol span, and under back-pressure
       four estimates are needed at once.
     - Four-entry estimate queue.
     - back-end unit test with S = 180
   * - C5
     - With sym_ready low for 20 us the ring fills and the plan's rule has
       no outcome.
     - Ring and estimate queue flushed, offered symbol kept, grid kept
       counting, writing restarts at the next header, lost symbols counted.
     - back-end unit test of the overflow restart
   * - C6
     - Descriptors come from the header decoder downstream, so a frame's
       descriptor can arrive after the frame has started.
     - Tagged descriptors replace the repeated one while the grid is in the
       frame's header or its first min(16, S) slots.
     - back-end unit test of the grid

Model finding
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 36 20

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - M1
     - The band-edge power difference on QPSK data is noisy (about
       0.22 Rs per root symbol), so the loop jitters about 100 kHz rms at
       72 Msym/s, far outside the unwrap bound.
     - The band-edge detector only pulls in; the fine frequency path (C1)
       holds the residual.
     - model closed-loop runs; ``workload``

Review of the first full pass
-----------------------------

The signed-off base was read again (records, constraints, wrappers, layout and congestion
pictures, the macros' datasheet), with no flow run.

.. list-table::
   :header-rows: 1
   :widths: 6 38 36 20

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - F1
     - The pilot-ring read registers loaded from A_DOUT every cycle, and
       the reader takes a bank's word some cycles after its read, so a
       plain write to that bank in between had to leave A_DOUT unchanged.
       The datasheet gives DOUT after read, write-through and no-operation
       cycles only, and the kit's model holds it, so every bench passed.
     - Each wrapper loads its read register only in the cycle after a read
       of its own macro, through a clock gate, so no gate enters the DOUT
       path (all three wrappers, RTL change after freeze).
     - ``make unit-sram`` on own macro models that give X after a plain
       write: 20 of 27 runs failed on the old wrappers (ring back-pressure
       7,008 symbol errors, workload 117 decision errors), 27 of 27 pass on
       the fixed ones; ``make unit-sram-fault``
   * - F2
     - The fine frequency path (C1) was judged on a tilted spectrum only in
       the model, so a slip of the RTL's residual-frequency measurement
       would not be seen.
     - None in the design.
     - ``slow_10`` with a 0.1 dB tilt, bit-exact with the model, failing a
       span whose mean residual exceeds Rs/12,240 (817 Hz); the block gives
       -309.9 and -341.6 Hz; ``make check-tilt-fault``
   * - F3
     - Several figures of the plan (clock insertion and skew, cell area,
       drop at the workload) came from the seven-tap run and named no run.
     - Each figure names its run.
     - plan figures from runs f1-reclose and release-1.0; the release
       record
   * - F4
     - The kit's extra DRC rules and its density rules had not run on any
       GDS, since the command leaves the extra rules out of a release over
       10,000 cells.
     - The extra rules run once on each revision's final GDS, in the
       background; the density rules are for the filled chip.
     - ``make drc-extra-tcr`` and ``make drc-extra-tcr_eco`` (runs
       drc-extra-base and drc-extra-tcr_eco: 862 rules, no marker on
       either)

Review of release 1.0
---------------------

A clean checkout of release 1.0 was signed off again, and the power check's instance table
was read by unit and by kind.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F5
     - Clock gating throughout is a requirement, but 27 gates served 5,393
       registers, 2,808 registers held through a multiplexer and took
       every edge, and eleven units had no gate. The second interpolator
       lane works in about 7% of cycles at 72 Msym/s and toggled in all of
       them. The block drew 68.9 mW.
     - serious
     - Release 1.1: every holding group of 8 bits or more behind a gate on
       its load condition, with the exceptions listed in the plan (Clock
       gating and power); the idle lane's operands held still; no loop
       stage added. Goal power_mw at most 62.0 at both levels.
     - runs r1.0-power, gating-trial, lane-trial and release-1.1;
       ``make equiv-release``; the locked testbench; front unit run
       ``lane1_idle``

Review of the release 1.1 plan
------------------------------

The plan with its clock-gating section was read against the requirements, with no flow run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Run again on the gated base, the ECO could put the revised arbiter's
       new flop on the nearest leaf with a free slot, which may sit below
       the stall counter's gate. That gate never opens in the revised
       design, so the held write would never issue and two symbols would
       be lost at every meeting, while timing and scan shift pass.
     - serious
     - At least two ungated leaves near the arbiter keep at most 6 sinks;
       the ECO takes an ungated leaf with a free slot, found by query, and
       stops if there is none.
     - the ECO's own clock check (``make eco-check-flop-clocks`` and its
       fault run); ``make eco-equiv``; the revised sustained run with zero
       stalls
   * - P2
     - A mutant that ties a gate's enable high or widens it loads idle
       cycles whose data nobody takes, so no port differs and it survives
       the locked testbench. The same fault made by design costs exactly
       the power sought.
     - moderate
     - Gating-only changes proved equal to release 1.0 register by
       register with the gates taken as enables. A surviving enable
       mutant gets a unit test that shows it.
     - ``make equiv-release`` and ``equiv-release-fault``; the mutant
       check; unit runs ``lane1_idle`` and the loop filter's clear runs
   * - P3
     - The savings were overstated: the band-edge line and the first lane
       work in every cycle, and the idle lane's multipliers still toggle
       if only their output registers are gated, because the window and
       the interval change every cycle.
     - moderate
     - Break release 1.0 down by group first, leave always-enabled groups
       ungated, hold the idle lane's operands, target 62 mW.
     - run r1.0-power; the release run's power check by unit
   * - P4
     - Removing up to 2,808 multiplexers frees about 1.7 points of
       utilization, so a 55 to 57% band in the outline check could fail
       with the outline unchanged.
     - less serious
     - The outline check holds die and core to the freeze and reports
       utilization against the freeze figure.
     - ``make check-outline`` on the release 1.1 layout, and its fault run

Review of release 1.1
---------------------

A clean checkout of release 1.1 was signed off again, and its run record, the plan's clock
gating section, the clock tree and ECO scripts and the worst setup paths of the flow's final
report and of the sign-off report were read side by side.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F6
     - On the routed base the flow's final report read +0.577 ns of setup
       slack and the sign-off command +0.079 ns on the same path (pilot
       ring ``emit_count`` to ``out_q``), every cell 5 to 8% slower and
       the clock 0.1 ns later at both ends. Repair after routing, the
       ECO and every trial judged a picture 0.5 ns too kind.
     - serious
     - Cause: the flow timed every scene on one nominal extraction, while
       sign-off times the slow corner with 12% more wire capacitance and
       the fast corner with 12% less. The flow now times each scene on its
       own corner's parasitics, after routing and in the ECO, and repair
       acts on that picture.
     - run timing-correlation; ``make check-timing-correlation`` and its
       fault run in the release run
   * - F7
     - A placement change alone (the output queue's packed array) moved
       the base's setup slack from +0.590 to +0.079 ns between rehearsal
       and release, and no stage of the flow saw it.
     - serious
     - The release 1.2 base's worst paths are read on the correlated
       picture and closed at their cause in the layout.
     - run release-1.2 (worst paths, cause, figures)
   * - F8
     - On that path an ``a22oi_1`` drove 117 fF with a 1.53 ns edge and a
       ``nand4_1`` 83 fF with 1.58 ns, 3.2 ns of the 7.41 ns period in two
       weak cells on long wires. No transition limit was set for data
       nets, so only the Liberty limit applied.
     - moderate
     - A data transition limit, derived in the plan (Floorplan, clock and
       power), in the constraints of both modes, met by repair at every
       corner.
     - the sign-off command's electrical check; run release-1.2
   * - F9
     - The synchronized reset reached the pilot ring through a serial
       chain of about 20 repair buffers (4.3 ns, recovery slack
       +2.2 ns), where ``scan_en`` has a planned tree of five levels. The
       spare flops of release 1.2 add loads to it.
     - moderate
     - The synchronized reset gets a planned buffer tree by location like
       ``scan_en``, kept from later repairs.
     - ``make check-clock`` (levels and fan-out of both trees) and its
       fault run; recovery and removal slack in run release-1.2

Review of the release 1.2 plan
------------------------------

The plan with its section on spare cells and a metal-only revision was read against the
requirements and the kit's libraries and LEFs, with no flow run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Release 1.1's ECO needed 9 repair cells, 4 resized cells and 4
       moves with a free choice of kind and site. Mapped onto the smallest
       spare kinds at fixed sites, an ``a22oi_1`` (0.38 ns) becomes three
       gates (about 0.85 ns), a 600 um net from the pool takes 0.7 to
       1.0 ns from a ``nand2_1`` against 0.37 ns from a ``buf_4``, and hold
       on an SRAM input needs five ``buf_1`` per delay cell.
     - serious
     - The arbiter pool is sized from the whole release 1.1 ECO, patch and
       repair, in its kinds and strengths, at least twice each, beside its
       sites; the base is laid out again until a metal-only trial passes
       the revision's sign-off.
     - the metal-only trial and the revision's sign-off with
       ``base_layers`` frozen, run release-1.2
   * - S2
     - The revised logic reads base nets such as the registered read
       request. A net repaired to 8 loads that gains two spare inputs has
       10 and breaks the fan-out limit of 8, and a spare flop whose reset
       the ECO must join becomes a ninth load on a full reset leaf.
     - serious
     - Spare flops have their reset on the synchronized reset in the
       base; gates left without a load move their inputs to tie cells;
       the base nets that the release 1.1 ECO read keep at most 6 loads.
     - the revision's sign-off (fan-out); ``make check-floorplan`` on the
       tapped nets' loads
   * - S3
     - A group of 11 gates, two flops and 4 tie cells is 17 cells and
       254 um2, so 50 groups and the pool come to 56.24% utilization,
       where the plan said 0.45% of the core.
     - moderate
     - One spare flop in each grid group and more in the pool; the
       recount in the plan; the outline check reports utilization against
       the freeze.
     - ``make check-outline`` on the release 1.2 base
   * - S4
     - With grid rows at 100 + 200k um, the rows near the sample ring's
       80 um channel (y 606 to 686 um) fall on the banks, and the adc
       input registers near (10, 646) are 269 um from the nearest group.
     - moderate
     - A group in each macro channel by rule, besides the grid.
     - ``make check-floorplan``: largest register-to-group distance, and
       its fault run with a group removed
   * - S5
     - The floorplan section still said that the ECO's two flops are new
       cells counted in its 150, and a script written from it would add
       cells and fail the frozen ``base_layers`` check.
     - less serious
     - The ECO adds no cell and takes pool flops; its script stops before
       it would add a cell.
     - the revision's sign-off with ``base_layers`` frozen; the ECO
       script's fault run on a pool that lacks a kind

Review of release 1.2
---------------------

A clean checkout of the release 1.2 records commit was rebuilt and signed off again, and its
release record, the clock, timing picture and data transition sections of the plan, the views
make include, the integration notes, the outline check, the repair script and the rebuilt
routed database were read, with the base's cell area broken down by master and instance name.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The routed base fills 57.39% of the outline fixed at RTL freeze
       for 56% (cells 912,424 um2, SRAMs 526,422 um2, core 2,506,920 um2),
       where 56.0% allows 877,453 um2 of cells. Placement's electrical
       repair added 63,344 um2, 1,368 tie cells were added one per pin,
       the ``scan_en`` tree takes 12,672 um2, and placement and repair
       sized some 4,900 cells up on paths that met, with +0.686 ns of
       sign-off slack. The outline check only printed utilization.
     - serious
     - The area is broken down by stage and cause on both releases and
       recovered at each cause with every limit and spare kept (section
       Area recovery of the plan); the outline check holds 56.0% as a
       verdict at both levels.
     - ``make area-breakdown`` on the release 1.1, 1.2 and 1.3 bases
       (``runs/area_recovery.rst``); ``make check-outline`` at both levels
       and its fault run, which also fails on the release 1.2 base; run
       release-1.3
   * - G2
     - The hand-off's slow, typical and fast SPEF files were copies of one
       nominal extraction, and each corner's Liberty view was written from
       it, so a chip timing the block's ports with the slow view saw
       1/1.12 of the wire capacitance of the block's own sign-off. No run
       had compared a view with the flat block.
     - serious
     - Each corner's SPEF and Liberty view come from that corner's scaled
       parasitics; a check times each view in place of the block against
       the flat block on the same parasitics and constraints.
     - ``make check-views`` at three corners and both levels, and its fault
       runs on the fast view and on a view of the nominal parasitics; run
       release-1.3
   * - G3
     - The flow-to-sign-off correlation check passed the hold of three
       ``sym_`` outputs by 1 ps (29 ps against 30 ps). The cause found was
       mostly not the shared reference register but the router's timer,
       which takes an output budget's reference register as a capturing
       clock (late arrival for hold, with credit for the shared clock
       path), where OpenSTA takes its early arrival without credit.
     - moderate
     - Each mode and corner is a mode of its own in the flow, its
       reference register picked in a one-corner session, and output
       budgets are written against the clock edge with that register's
       arrival taken as OpenSTA takes it.
     - ``make check-timing-correlation``, now also over every output port,
       and its fault runs (``runs/timing_correlation.rst``); run
       release-1.3

Review of the release 1.3 plan
------------------------------

The plan with its section on area recovery and hand-off views was read against the kit's
libraries and the release 1.2 files, with no flow run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With the spares, the 0.5 ns limit and the corner-scaled picture
       kept, the causes that the plan named give about 21,000 um2 at most
       of the 34,971 um2 needed. Placement's 63,344 um2 is electrical
       repair, which the kept limits need.
     - serious
     - Each cause is budgeted with the most it can give, and the rest is
       sought where the slack is, measured before it is counted on.
       Synthesis spending slack gave nothing after layout; the routed
       block's own slack, spent by sizing down on extracted wires, did.
     - the breakdown before and after, and the trials in
       ``runs/release_1_3.rst``
   * - T2
     - The tree is built of 8- and 16-strength cells, and a leaf of
       ``buf_4`` in place of ``buf_8`` adds about 14 ps, so downsizing the
       tree moves the latest sink past 1.520 ns.
     - moderate
     - The tree keeps its cells; insertion no worse than 1.520 ns and the
       300 ps skew are kept, and only the ``scan_en`` and reset trees,
       which carry no clock, are sized down, with their edges measured.
     - ``make check-clock`` in run release-1.3
   * - T3
     - The integration notes told the chip to scale the block's parasitics
       as its own timing does, which with pre-scaled SPEF scales them twice
       (slow 1.254, fast 0.774 of nominal).
     - moderate
     - The SPEF header, the hand-off manifest and the integration notes say
       that each file is scaled for its corner and must not be scaled
       again.
     - ``make handoff`` and its fault run on an unmarked SPEF; the views
       check

Review of release 1.3
---------------------

A clean checkout of the release 1.3 records ran ``make signoff``, and its release record,
integration notes, pin, clock tree and views scripts, the floorplan check's place in the make
files, the layout picture and the final DEF's pin places were read.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The pin placer put each group anywhere inside its window, so order
       and places changed between builds. The release 1.3 base read
       ``adc_valid``, ``adc_q1[8]``, ``adc_q1[3]``, ``adc_q1[7]`` from the
       bottom of the west edge, and the ``cfg_`` buses lay scattered along
       the south edge, under the abutting front end and the chip's routes.
     - serious
     - A generated pin table (edge, layer, track, centre) with every bus
       in bit order at one pitch per edge and the groups by data flow;
       the floorplan places the pins from it, and the integration notes
       carry a copy generated from it.
     - the pin check on the DEF and abstract of both levels and its fault
       runs, the floorplan check, and the chip trial's routes to every pin;
       run release-1.4
   * - P2
     - The floorplan check ran in CI only, and a release run passed with a
       register 152 um from its spare group (limit 150 um).
     - serious
     - ``make signoff`` runs the floorplan check on the final DEF of both
       levels with its fault runs.
     - ``check-floorplan-final`` and ``eco-check-floorplan`` in run
       release-1.4
   * - P3
     - The views check held every port to 10 ps either way and compared
       only the constraints' loads with ideal input edges, so a view
       optimistic by 9 ps would pass.
     - moderate
     - A signed bound for each quantity (10 ps pessimistic, 1 ps
       optimistic, from the tables' interpolation error), clock-to-output
       tables rebuilt on a finer load index, and loads up to the largest
       that the tables index, with clock and data edges up to 0.15 and
       0.5 ns.
     - ``make check-views`` and its fault runs, and the chip trial's timing;
       run release-1.4
   * - P4
     - The notes allowed N, FS, FN and S, left the mirrored instances to the
       chip's DRC and had not measured the drop at a mirrored instance's
       strap offsets. No run had read the abstract against the GDS or the
       views in a chip.
     - moderate
     - ``make check-assembly``: two instances, N and FS, on a TopMetal2
       grid, routes to every pin, the kit's DRC, the supply connection,
       the abstract against the GDS, chip timing with views and with
       netlists, and the drop at each instance's offsets. The notes now
       allow only N and FS.
     - ``make check-assembly`` at both levels in run release-1.4
   * - P5
     - The latest clock sink is always below a clock gate, because the tree
       builder hangs the gates at the depth of the free leaves.
     - moderate
     - None in this release. It stays the open item with its figure.
     - the clock check's open row

Review of the release 1.4 plan
------------------------------

The plan with its section on the pin freeze and the chip assembly was read against the release
1.3 files and the kit's rule decks and technology LEF, with no flow run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The kit's DRC runner runs the density rules unless told not to, and
       TM1.c (25% global) cannot pass on a block whose TopMetal1 is its
       supply straps. The assembly also merges the SRAMs, whose interiors
       the block's sign-off takes as black boxes.
     - moderate
     - The assembly DRC runs the main rules without the density and extra
       rules, on a copy in which the SRAMs keep only Metal2 to Metal4;
       density and the SRAM interiors are listed as not checked.
     - ``check-assembly-drc`` and its fault run; run release-1.4
   * - A2
     - With a 20 um gap, tuner 1 (FS) puts its west and east pins 0.16 um
       off tuner 0's tracks, since 1,307.88 um is 3,114 tracks of 0.42 um.
     - moderate
     - A gap of 21.00 um, 50 tracks, and the pin table states each layer's
       track pitch and offset.
     - the trial's layout step, which fails on a chip pin off its track,
       and its fault run with a 20.00 um gap
   * - A3
     - "Pessimistic" has opposite signs on the setup and hold sides of a
       view. A one-sided bound that takes "above" as pessimistic passes
       hold optimism.
     - moderate
     - The check states the sign of each quantity and holds each side to
       its bound. Measured, release 1.3's early clock-to-output read 1.0
       to 1.9 ps early, the pessimistic side for hold, not late as the
       case said; its late clock-to-output read up to 6.4 ps late, an
       offset of the writer's late tables, which the rebuilt tables remove.
     - ``make check-views`` and its fault run with the early tables 3 ps
       late; run release-1.4
   * - A4
     - Builds of one netlist moved the latest sink from 1.464 to 1.686 ns
       and the area by up to 2,000 um2, so a layout on 126 moved pins
       cannot promise every release 1.3 figure.
     - moderate
     - The re-layout is judged by the release 1.3 targets, the insertion
       delay stays open, and each trial is recorded.
     - the trials in ``runs/release_1_4.rst`` and run release-1.4
   * - A5
     - The floorplan check requires every spare's inputs on ties, so on
       tcr_eco every spare that the ECO takes fails it.
     - moderate
     - The ECO's reports list every taken spare by name (43 in release
       1.3, 32 from the mapping and 11 buffers of its timing repair); on
       the revision the spare verdicts apply to the others, and each
       listed spare must be in use.
     - ``eco-check-floorplan`` and its fault runs on a list without a
       taken spare and a list with a free one; run release-1.4

Review of release 1.4
---------------------

Release 1.4 (commit 684073c) was read with the tree builder's log and reports of a clean
rebuild of it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The latest sink is at 1.567 ns against 1.5 ns, open for three
       releases, and layouts of one netlist give 1.46 to 1.69 ns. The
       builder's paths are 11 to 13 cells deep where the fan-out limit
       needs 6 for a free register and 7 or 8 for a gated one.
     - serious
     - A designed top (root, trunk, branches, nodes, taps), every gate
       driven from the level that matches its branch with a tree of its
       own, buffers only, the top nets at double width and spacing, and
       pads ahead of early branches by delay (plan, Floorplan, clock and
       power, Clock).
     - ``make check-clock`` at both levels, ``make clock-variants`` and
       ``make clock-analysis``; runs release-1.5 and clock-variants-1.5
   * - H2
     - With the constraints' ``sg13g2_buf_4`` on the clock port the views
       read every port later than the netlist with its parasitics, over
       the 1 ps optimistic bound. The pin carried 43 fF, nearly all of it
       the builder's ``inv_16`` root cell.
     - moderate
     - A ``buf_8`` root at the pin (about 10 fF at the pin with its wire),
       and the views check and the assembly trial's timing time every port
       again with the driver on the clock port under the same bounds.
     - ``make check-views`` and ``check-assembly-timing`` with their fault
       runs on a clock pin 40 fF heavier; run release-1.5
   * - H3
     - No run had shown that the block meets the kit's maximum density
       rules, which the chip's fill cannot repair inside a hard block.
     - moderate
     - ``make density`` runs the kit's density deck on both revisions' GDS
       as a record; maximum-rule markers are the block's to fix, and the
       minimum rules and TopMetal1 and TopMetal2 are the chip's.
     - run density-1.5 and its fault run

Review of the release 1.5 plan
------------------------------

The plan with its section on the clock tree's structure was read against the release 1.4
project, the builder's log and the release build's DEF and SPEF, with no flow run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A uniform grid of taps puts taps on the sample banks and in the pilot
       ring channel, its regions differ by three levels of load, and taps
       built as separate trees are not balanced.
     - serious
     - Regions of equal load cut from the sinks (free registers one each,
       gates weighted by their registers), every buffer at its loads'
       centre moved clear of the macros and halos, the builder run once
       from the port below all taps, and pads by delay.
     - the top and tap tables of ``make clock-analysis`` (no top or tap
       wire over a macro) and the clock check; run release-1.5
   * - C2
     - A gate copy placed with its registers breaks the fan-out and
       transition limits on the kept ``scan_en`` leaf nets.
     - serious
     - No gate is copied: every gate keeps its one instance, moved to its
       registers' centre, and drives a tree of its own. The ``scan_en`` and
       reset trees are built after the clock cells are legal.
     - the clock check's scan enable and reset tree items, sign-off's
       fan-out and slew checks and the scan shift simulation; run
       release-1.5
   * - C3
     - 15 gates have more than 64 registers, and the flow's ``inv_16``
       root cell roots the pin and most gate subtrees with an inverter pair.
     - moderate
     - Large gates are driven from the branch level, a level above the
       others; the builder's root cell is a ``buf_8`` and the tree holds no
       inverter; the pin's first cell is a ``buf_8`` placed by the script.
     - the analysis's class and inverter-pair counts; the clock check
   * - C4
     - Release 1.4's only global-route overflow lies in the 11.5 um strip
       west of the odd sample bank, where a clock net ran round the bank.
     - moderate
     - The channel's registers are fed from its east mouth and every tap
       region is cut at the macros, so no tree net runs round a bank.
     - the analysis's west strip section: no clock wire (run release-1.5).
       Global route still leaves the same 4 Metal2 edges one track over
       there, now from the ``adc_`` inputs and a ``scan_en`` tree net.
   * - C5
     - The revision's frozen tree read 1 ps later than the base's, so a
       base at exactly 1.500 ns would fail at the revision.
     - minor
     - The base aims at 1.49 ns or less.
     - the clock check at both levels: 1.435 ns at both (run
       release-1.5)

Review of release 1.5
---------------------

The README, the release record, the clock scripts and check, and the layout picture of release
1.5 were read, with no flow run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The root ``buf_8`` drives the 663 um trunk and three ``buf_16``
       inputs: 133 ps at the trunk buffers on the release layout, 158 and
       156 ps on the placements at 0.89 and 0.88, over 150 ps.
     - serious
     - The cause was the route, not the load: the variants' root net jogged
       through Metal5 ten times, each jog two 20 ohm vias. The root and trunk
       buffers stand on fixed sites and the router holds the root net to
       Metal4, so it is one straight wire on every layout; six ``buf_8``
       trunk buffers load it as three ``buf_16`` did.
     - the clock check's ``trunk_inputs`` verdict (140 ps) at both levels and
       on both other placements: 131 ps at both levels, 134 and 135 ps on the others; release 1.5's 158 and 156 ps fail it (runs release-1.6,
       clock-variants-1.6)
   * - J2
     - Skew 178 ps on the release layout, 195 and 202 ps on the others; pads
       chosen in rounds on placed estimates.
     - moderate
     - The tree is balanced again on the extracted wires in both passes of
       the routed timing repair, leaf by leaf against the measured latest and
       earliest sinks.
     - the clock check's ``skew_release`` verdict (178 ps) at both levels and
       ``skew`` (300 ps) on the other placements: 125 ps at both levels, 132 and 146 ps on the other placements (run release-1.6)
   * - J3
     - 26% of the clock wire on Metal2; four top nets through the gap between
       two pilot ring banks, one in the loop-state RAM's halo.
     - moderate
     - Clock nets above the leaves on Metal4 and Metal5, the channels' sinks
       fed from their mouths, the bank groups kept out of the top, and a
       routing blockage over each pin-less macro side's halo on the clock
       layer along it.
     - the clock analysis's layers and halos verdicts on all three layouts:
       no Metal2 beyond 2 um of a pin above the leaves (5,339 um in release 1.5) and no top or tap input net in a halo (five in release 1.5), run release-1.6
   * - J4
     - The README is 394 lines with six release sections and some thirty open
       items.
     - moderate
     - A short README: design, picture, targets, commands, folders and short
       open items; the release history in ``runs/releases.rst``.
     - read at the release
   * - J5
     - The release 1.5 record gives no worst setup or hold endpoints.
     - minor
     - Each release record lists them from the sign-off reports of both
       levels.
     - ``runs/release_1_6.rst``

Review of the release 1.6 plan
------------------------------

The plan's section on hand-off hardening was read against the release 1.5 project, the kit's
Liberty and technology LEF, with no flow run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - No listed root measure meets the trunk-input edge, the pin load and
       the insertion budget at once: the edge is set by capacitance, a
       ``buf_16`` at the pin reads about 17.5 fF, a halfway repeater costs
       about 50 ps.
     - serious
     - The variants' extra edge was found first (the route's vias, not 30 fF
       of load), and the root net made the same on every layout. A
       ``buf_8`` and ``buf_16`` at the pin was tried and rejected (latest
       sink 48 ps later). The pin keeps its ``buf_8``.
     - the clock check on three layouts and the views check's driven rows at
       the pin's load: trunk inputs at 131, 134 and 135 ps, the pin at 9.6 fF with the driven rows within 0.72 ps (run release-1.6)
   * - K2
     - The new targets had no verdict in ``make signoff``.
     - serious
     - ``trunk_inputs`` and ``skew_release`` in the clock check, layers and
       halos in the clock analysis, ``check-route-overflow``, and ``make
       clock-variants`` run beside the levels in ``make signoff``, each with
       a fault run; each fails on the release 1.5 layouts.
     - ``make signoff`` of run release-1.6 and its fault runs
   * - K3
     - The global router's clock range covers only nets above the leaves, one
       range for all, and no command keeps chosen nets out of the bank gap.
     - moderate
     - One range, Metal4 and Metal5, for every clock net above the leaves,
       held in detailed routing by the router's per-net layers; leaves on the
       signal range with their Metal2 reported per sink; the gap kept clear
       by feeding the channels from their mouths.
     - the clock analysis's layers table and verdict on three layouts
   * - K4
     - Lower skew does not pay back in hold cells.
     - moderate
     - Pads are paid for in area with no hold credit, the latest sink is
       never moved later, and hold cells are counted by endpoint class.
     - ``make hold-cells`` before and after: 671 hold cells (544 on SRAM inputs, 93 on registers, 34 on ports) against 602, and 95 pads in 2,161 um2 (run release-1.6)
   * - K5
     - The rule of at most 6 sinks on leaves near the arbiter is missed on 40
       of 45 leaves and measured by nothing.
     - minor
     - Retired in the plan with its reason. The clock check at ``tcr_eco``
       holds the spare flops on ungated leaves, every leaf at 8 sinks or
       fewer, and the revision's sinks equal to the base's.
     - the clock check at ``tcr_eco`` and its fault run
