Releases
========

Each release is one commit, signed off at both levels (``tcr`` and ``tcr_eco``) by ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of that commit. The base is built from synthesis
to its GDS and the revision from the base's routed database by the ECO script. Each record gives
the sign-off lines, the figures before and after, the trials that led to the release and what
failed or went unchecked.

=======  =======  ===================================================  =====================  ===========  ===================
Release  Commit   Change                                               Sign-off               Run          Record
=======  =======  ===================================================  =====================  ===========  ===================
1.0      7c76292  first signed-off base, and the revision made by the  PASS, every own check  release-1.0  ``release_1_0.rst``
                  ECO script on its routed database
1.1      a673e4e  clock gating in every unit (64 gates, 3,332 of       PASS, every own check  release-1.1  ``release_1_1.rst``
                  5,393 registers), idle interpolator lane held
                  still, 68.9 to 57.8 mW at the sustained workload
1.2      b4acd75  spare cells across the base and a metal-only         PASS, insertion        release-1.2  ``release_1_2.rst``
                  revision, the flow timed on sign-off's parasitics,   1.520 ns open
                  a 0.5 ns data transition limit, a reset buffer tree
1.3      c70329d  area back under 56% (912,424 to 875,112 um2), each   PASS, insertion        release-1.3  ``release_1_3.rst``
                  corner's SPEF and Liberty view, per-corner port      1.553 ns open
                  budgets
1.4      684073c  127 signal pins frozen in a pin table, the           PASS, insertion        release-1.4  ``release_1_4.rst``
                  floorplan check on both final databases, signed      1.567 ns open
                  bounds for the views, a chip assembly trial
1.5      0a7acd2  a designed clock tree (latest sink 1.567 to 1.435    PASS, every own check  release-1.5  ``release_1_5.rst``
                  ns), a buf_8 at the clock pin (47 to 9.7 fF), views
                  with a driven clock, the density record
1.6      7b39c28  the root net the same on every layout, the tree      PASS, variants'        release-1.6  ``release_1_6.rst``
                  balanced on extracted wires (skew 178 to 125 ps),    route overflow open
                  clock wire above the leaves off Metal2 and out of
                  the halos, the clock variants in make signoff
1.7      3f8b800  the frame grid's period mode at a header placed by   base PASS, revision    release-1.7  ``release_1_7.rst``
                  RUN or an origin write of 0, the base laid out       not laid out (ECO
                  again, trunk and tree tops shared by wire, port      timing -0.617 ns)
                  cells beside their pins
1.8      f59d1a1  the revision laid out again on the release 1.7       PASS, variants'        release-1.8  ``release_1_8.rst``
                  base: new gates on the nearest copy of a base        halo and route
                  net, spares by detour-aware wire length, repair      overflow open
                  of each failing path's slowest stage, dead
                  buffers reused
=======  =======  ===================================================  =====================  ===========  ===================

"Insertion open" means that the clock tree's latest sink missed the 1.5 ns budget at the slow
corner and stood on the open-items list (``tb/pending``), the only own check that did until
release 1.6, where the clock variants' global route overflow stands there.

Release 1.0
  The release 1.1 record gives its power at the sustained 72 Msym/s workload, 68.9 mW, beside
  the figures of release 1.1.

Release 1.2
  The 1,102 spare cells stood in 59 groups over the core and in the macro channels, each with a
  scan flop, and in a pool sized from the release 1.1 ECO beside the arbiter, the word register
  and bank 0's address pins. The revision's logic took 40 spares and one pool flop.

Release 1.3
  The hand-off copy of the revision's GDS (``tcr_eco/tcr.gds``) was cut short, 3.9 MB of
  70.8 MB, when the build disk filled during its release run, and the gathering did not see it.
  From release 1.4 a view copy must equal its source and a failed recipe leaves no target
  behind. The release 1.3 records stand as they were.

Release 1.5
  Run release-1.5 started from commit 33b6d27, and its repeat from commit 0a7acd2, after the
  correction of one fault run, gave the same figures.

Release 1.6
  Run rehearsal-1.6, from commit 713a4c8, signed off both levels and stopped in the revision's
  own checks when the build disk filled up. Commit 7b39c28 adds only the open item of the clock
  variants' route overflow, and run release-1.6 from it gave the same layouts.

Release 1.7
  Runs relayout-1.7 (commit 4989945) and relayout-1.7b (commit 0def493) laid the mended netlist
  out with the flow of release 1.6 and of a first mend of the clock top, and were stopped once
  their own checks had failed. The revision has no layout in release 1.7, so its GDS and views
  are not handed over, and release 1.6 remains the last release signed off at both levels.
