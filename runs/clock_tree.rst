Clock tree: trunk, gate buffers and the arbiter leaves
======================================================

The first trees were built on the placed design of the trial placement, at the slow corner,
with placement parasitics. Slacks are before any hold repair.

The tree builder left to itself, with 8 sinks a leaf, gave 821 to 1,690 ps of latency and
869 ps of skew. It spends skew on setup unless a limit bounds it, and it copied clock gates
(93 copies) where the plan wants one gate and one buffer behind it::

    [INFO CTS-0901]  Latency 821.0 - 1689.6 ps, skew 868.6 ps, largest slew at a register 99.6 ps
    [INFO CTS-0908] Made 93 copies of gates in the clock network.

With a skew limit of 0.1 ns and no gate copies the tree met 133 ps at 1.20 to 1.34 ns. Two
ways of building below the trunk were tried:

- Trees on the trunk net and on each gate's buffered net, built separately, are not balanced
  against each other. The gates then sat at the level of the registers and the gated
  registers came 0.8 ns late (1.31 ns of skew).
- One tree from the clock port, with the buffer at the core centre kept out of the builder's
  reach, balances the gated branches: the gates are taken off the tree earlier, by as much
  as their branch takes. This is the flow's tree.

The tree's cells were then limited to the large buffers and inverters, which cut the
insertion by 0.1 ns, and a first trunk buffer beside the pin was dropped because the builder
puts its own root cell there.

After routing, a few edges inside gated branches reached 156 ps at the slow corner. The
flow now sets a clock-path transition of 130 ps for the builder; 110 ps met every edge too
but cost 0.2 ns of insertion (1.52 ns, over the budget).

=============================  ==========  =========  ===========  ========
Tree                           Insertion   Skew       Worst slew   Hold
=============================  ==========  =========  ===========  ========
stock, 8 a leaf                1.69 ns     869 ps     100 ps       -1.47 ns
trunk, 0.1 ns skew limit       1.43 ns     125 ps     84 ps        -1.20 ns
large cells only               1.29 ns     78 ps      85 ps        --
routed, large cells            1.31 ns     138 ps     156 ps       --
routed, 130 ps clock edges     1.30 ns     95 ps      111 ps       +0.086 ns
=============================  ==========  =========  ===========  ========

The last two rows are the project's clock check on the routed layout with extracted wires
(``make check-clock``), derates included; the others are the builder's own figures.

Leaves near the arbiter
-----------------------

Eight leaves within 100 um of the pilot ring arbiter carried 6 to 8 sinks. Each full leaf is
split by a copy of its driver on the same parent net, and a parent that then drives 9 is
split the same way; the first build split 7 leaves and one parent. Timing repair later
regrouped some of them (a split leaf was back at 8), so the tree's cells are now kept as
built, together with the scan enable tree, which repair had shrunk to single-strength buffers
and chained over 22 levels.

Checks
------

``make check-clock`` passes in both modes at all three corners: 5,512 sinks, insertion
1.304 ns and skew 95 ps at the slow corner, worst tree slew 111 ps, gated branches within
-0.02 to +0.06 ns of the free registers, the nine SRAM clock pins between 1.208 and 1.249 ns against
the registers' mean of 1.235 ns, and 58 leaves near the arbiter with 6 sinks or fewer. It
fails on a copy of the routed DEF whose first leaf buffer is an ``sg13g2_buf_1``
(``make check-clock-fault``: insertion 2.01 ns, slew 341 ps).

The check uses the flow's nominal extraction at every corner. Sign-off's own clock figures,
with its maximum and minimum RC, are 1.27 ns of mean latency and 108 ps of skew.
