Release 1.1
===========

Release 1.1 is commit a673e4e. It puts clock gates into every unit where a register group
can hold its value, holds the idle interpolator lane still, and keeps the function bit-exact with
release 1.0 (plan, Clock gating and power). A clean checkout of it ran
``make signoff SIGNOFF_FLAGS=--record`` (both levels, 34.5 minutes on 8 threads) and
then ``make handoff``. The sign-off command gave::

    SIGNOFF PASS tcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tcr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with, among the items::

    PASS  goals        4 of 4 items passed          (tcr: die area, throughput, power 57.82 mW)
    PASS  goals        7 of 7 items passed          (tcr_eco: also stalls 0, 36 added, 1 moved)
    PASS  frozen       6 of 6 items passed          (tcr_eco; clock_tree: one new sink)
    PASS  mutants      2 of 2 items passed          (both: 26 of 30 caught, 2 proved equivalent,
                                                     2 set aside and redrawn; 19 of 20 control)
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 659 of 18009 compare points rest on 20000 random cycles

A first release run (first-1.1) at commit f440f4a failed on the mutant check at both levels, and on nothing
else of the command, because the open-items list still carried rows for a score that was met by
then. The rehearsal (rehearsal-1.1) at commit ea3ca6e had caught 23 of 30 mutants: the output queue's entries, written
behind eight gates, formed an unpacked array that the command read as a memory, so it could
neither prove survivors equivalent nor set them aside. With the entries in a packed array it
proved two survivors equivalent, set two aside and redrew them, and caught 26 of 30 (bar 85%)
and 19 of 20 in control logic. The rows were removed and the run was repeated. The survivors
of every draw seen (0, 2, 16, 18, 20, 24, 28, 30 and 96) are shown by ``make unit-survivors``,
each by a unit run that fails on its patch, or carry a written reason where no used value
changes.

Before and after
----------------

Release 1.0 figures are from its record (``release_1_0.rst``) and, for power by unit, from run
r1.0-power, which rebuilt it from its commit. Power is the sign-off power check at the
sustained 72 Msym/s workload, mode func, typical corner.

==========================================  ==================  ==================  ==================
Figure                                      1.0, tcr            1.1, tcr            1.1, tcr_eco
==========================================  ==================  ==================  ==================
power (mW)                                  68.87               57.82               57.92
registers (mW)                              26.81               21.14               21.16
clock network (mW)                          12.69               10.67               10.67
SRAMs (mW)                                  15.25               15.26               15.32
other logic (mW)                            14.12               10.76               10.77
clock gates                                 27                  64                  64
registers behind a gate                     2,236 of 5,393      3,332 of 5,393      3,332 of 5,394
enable flops left on their multiplexer      2,808               1,965               --
cell area, without SRAMs and fill (um2)     880,788             870,555             870,763
utilization (freeze 56.2%)                  56.13%              55.72%              55.73%
setup, func, slow                           +0.415 ns           +0.079 ns           +0.111 ns
hold, worst corner                          +0.060 ns           +0.077 ns           +0.077 ns
setup, shift, slow                          +2.605 ns           +2.612 ns           +2.612 ns
worst gating check, setup / hold            not read            +2.542 / +0.250 ns  +2.542 / +0.250 ns
clock insertion, slow                       1.376 ns            1.450 ns            1.450 ns
skew, slow                                  210 ps              267 ps              267 ps
worst clock slew, any corner                109 ps              113 ps              113 ps
IR drop, VDD / VSS                          0.119 / 0.108%      0.150 / 0.118%      0.150 / 0.119%
==========================================  ==================  ==================  ==================

The setup slack of the base fell from +0.59 ns in the rehearsal to +0.079 ns in this run, on
the path from the pilot ring's ``emit_count`` to ``out_q`` (an enable flop that keeps its
multiplexer). The only RTL change between the two was the output queue's packed array, which
moved the placement. The flow's own final report read +0.577 ns on the same database; the
difference of 0.5 ns against the sign-off command was not analysed, and the figure above is the
command's.

=================  =========  =========
Unit, total mW     1.0        1.1 tcr
=================  =========  =========
sample ring        16.99      17.02
Farrow             3.86       2.98
pilot ring         3.31       3.30
band edge          2.75       2.68
phase interp.      2.51       1.72
derotator          1.98       1.18
pilot phase        1.79       1.52
cfg                1.74       0.41
output queue       1.35       0.78
timing NCO         1.10       1.08
timing loop        1.06       0.90
lock detector      1.02       1.01
detector           0.88       0.86
carrier loop       0.82       0.43
sine table         0.61       0.44
carrier NCO        0.56       0.56
tree and other     26.53      20.95
=================  =========  =========

The last row holds the clock tree buffers and the logic that synthesis flattened into the top.
The sample ring's banks are most of what is left (14.5 mW); they are written and read in every
cycle of the workload.

Own checks
----------

Every own check passed at both levels, and every fault run failed as it must; the make target
returned 0.

=========================================  =====================  =====================
Check                                      tcr                    tcr_eco
=========================================  =====================  =====================
clock tree, slow: insertion, skew          1.450 ns, 267 ps       1.450 ns, 267 ps
gated branches against free registers      -0.038 to +0.093 ns    same
gate enables, every mode and corner        64, none negative      64, none negative
ungated leaves near the arbiter, 6 sinks   at least 2 (pass)      --
new flop's clock traced to the port        --                     10 buffers, no gate
outline: die, core, utilization            freeze, 55.72%         freeze, 55.73%
scan shift, all 8 chains                   5,393 flops            5,394 flops
four-state, RTL and final netlist          no unknown control     no unknown control
loop delays, timing and carrier            14, 14                 14, 14
sustained run: symbols per kcycle          533.33                 533.33
ring read stalls, sustained run            1,427                  0
own SRAM models, port paths                pass                   pass
gating-only RTL against release 1.0        EQUIVALENT, 32 gates   --
                                           as enables
surviving mutants shown                    pass                   pass
revised netlist against patched RTL        --                     EQUIVALENT
=========================================  =====================  =====================

The ECO ran again on the new base's routed database: 27 cells added by the patch (26 gates at
free sites, none on a spare, and the flop) and 9 by timing repair, 19 removed, 4 moved by repair
(the sign-off command counts 36 added and 1 moved against the frozen base), and the new flop on
an ungated leaf 7.6 um from the arbiter, which then has 5 sinks; 14 gated leaves with room were
passed over. The ECO's own clock trace passed that flop through buffers alone to the clock
port. The patch itself was not cut again, because release 1.1 leaves ``tcr_pilot_arbiter``
unchanged.

Extra DRC rules
---------------

``make drc-extra-tcr`` and ``make drc-extra-tcr_eco`` run the kit's extra rules on each
revision's final GDS (run drc-extra-1.1, 1,422 and 1,405 s on 4 threads each)::

    PASS  drc          3 of 3 items passed, 1422 s     (tcr: ran 862 KLayout rules, no marker)
    PASS  drc          3 of 3 items passed, 1405 s     (tcr_eco: ran 862 KLayout rules, no marker)
            note: density was not checked

Hand-off
--------

``make handoff`` (22 s) wrote ``build/handoff/`` (945 MB) with ``manifest.tsv``, 29 files.
Some of its lines::

    eco/eco.tcl                 19508      0dd483829b21132c152b4089bd455f645c9d8fb98bf76ab0edcec8d419da7f3b
    eco/tcr_pilot_arbiter.patch 1639       ab7263b9129415f31c5ea1b108aa1adf3fabd12db2c184016914a71a3e1b72b1
    tcr/tcr.gds                 70490094   b69c56da024e21e714ebbc8f75f7eea68355fae48d37d1f9609e3c39d80d347d
    tcr/tcr.odb                 114153150  00f09d0a020a56c56f2247e2893aad8d424d8269a91548d79825502d3f21aa6b
    tcr_eco/tcr.gds             70513824   3271d9fdca66e8aaef4b163d158e1cb51eb4a567726ddc092e0f96e5e19ee9c3
    tcr_eco/tcr.odb             114182063  a53010a28ce5cf7bf0eba4830e8b56924160fbb820cfe602e61cd453ed84974c

The patch is the same file as in release 1.0. The measured stall counts are in the table above
and in the README.

Not run
-------

- The density DRC rules, on either revision.
- Equivalence and the rtl check with scan_en high; the scan shift simulation covers shift.
- A register-by-register proof of the idle-lane change, which changes register values in idle
  cycles; it rests on the locked testbench and the ``lane1_idle`` unit run.
- No chip-level flow has read the LEF or Liberty views.
