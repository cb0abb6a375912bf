Sign-off after the read register change
=======================================

Review finding F1 put each SRAM wrapper's read data register behind a clock gate, so that it
loads only in the cycle after a read of its own macro (plan, Memories). The change adds seven
clock gates, seven request flags and nothing on the DOUT path. This run rebuilt the block from a
clean checkout of commit ffdeb5e through synthesis, the flow and the GDS, then ran the whole
sign-off command with ``--record`` and the project's own checks (``make signoff
SIGNOFF_FLAGS=--record``), 25 minutes in all::

    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    SIGNOFF PASS tcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed and every fault run failed as it must. The flow took the change with no
new setting. The gated branches came out later than the rest of the tree, so the latest sink is
now a pilot-ring read register (1.376 ns) and the skew grew from 139 to 210 ps, both within the
plan's budget of 1.5 ns and 300 ps. A later read register helps the SRAM read path, which is
now the worst setup path at 0.415 ns (sample bank B_DOUT to its read register).

=====================================  =====================  =====================
Figure                                 signoff-taps5          f1-reclose
=====================================  =====================  =====================
setup, func, slow                      +0.277 ns              +0.415 ns
hold, func, fast                       +0.081 ns              +0.060 ns
hold, func, slow                       --                     +0.245 ns
setup, shift, slow                     --                     +2.605 ns
clock insertion, slow (own check)      1.291 ns               1.376 ns
clock skew, slow (own check)           139 ps                 210 ps
worst clock slew, slow (own check)     118 ps                 109 ps
static drop, VDD and VSS               0.123%, 0.111%         0.119%, 0.108%
power at the workload                  70.3 mW                68.9 mW
logic cells (synthesis)                53,234                 53,270
registers, clock gates                 5,386, 20              5,393, 27
cell area (placed, fill aside)         883,371 um2            880,788 um2
utilization                            56.24%                 56.13%
die_area_um2 (goal 2,566,000 to        2,566,374              2,566,374
2,567,000)
ring read stalls, workload             1,427                  1,427
=====================================  =====================  =====================

The DRC deck ran with the main rules only, as in every release run over 10,000 cells. The run
with the kit's extra rules is recorded separately.
