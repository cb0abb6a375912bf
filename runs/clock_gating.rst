Clock gating trials (release 1.1)
==================================

Power breakdown of release 1.0 (run r1.0-power)
------------------------------------------------

We rebuilt release 1.0 from commit a77a7c8 (``make final``) and ran the sign-off command's power
check alone on it (``signoff run signoff/tcr.toml --only power``). It gave the release figure
again::

    figures: power_mw=68.874
    sequential_power_mw=26.812 clock_power_mw=12.689 macro_power_mw=15.253 combinational_power_mw=14.12

``scripts/power_groups.py`` read the check's instance table and activity with the final
netlist. 2,808 of the 5,393 flops were enable flops, and 1,540 of them stood in groups of 8 bits
or more on the free clock: 9.1 mW of flop power and 3.6 mW of leaf buffer power shared over
them. The plan (Clock gating and power) has the split by unit. The sample ring's banks (14.5 mW)
and the datapath registers that load in every cycle were out of reach.

Gating only (run gating-trial)
------------------------------

Commit 0d51fd9 put 41 gates on the old load conditions, nine of them in the lock detector, whose
registers moved from its one broad gate to finer ones. Base flow and the power check alone:

=======================  ==========  ==========
Figure                   r1.0-power  gating-trial
=======================  ==========  ==========
power_mw                 68.87       62.69
registers (mW)           26.81       22.76
clock network (mW)       12.69       10.36
other logic (mW)         14.12       14.32
clock gates              27          68
=======================  ==========  ==========

The first attempt stopped in the power check with a syntax error in the extracted parasitics:
the gate buffers' names carried the escaped index of gates inside generate loops
(``g_counter\[0\]``). The flow now takes the escapes and brackets out of those names.

The register-by-register proof against release 1.0 (``make equiv-release``) ended without an
answer on this commit. Swapping the changed files in one at a time showed that only the lock
detector stopped it, because its registers moved from one gate to another. We put the lock
detector back on its one gate (commit 8bce45a, about 0.1 mW), and the proof then passed::

    equiv-release: EQUIVALENT (exit 0), 5448 registers paired, 32 new clock gates taken as enables (59 in the candidate), 45 s

Idle lane held (run lane-trial)
-------------------------------

The held second lane on top of the gating trial, same flow: 56.58 mW, registers 20.74, clock
network 9.68, other logic 10.91 mW. The Farrow fell from 3.79 to 2.99 mW and the derotator from
1.98 to 1.16 mW.

Clock tree bound (runs cts-skew-0.10 to cts-skew-0.20)
------------------------------------------------------

On the gated RTL the own clock check failed insertion::

    FAIL func/slow insertion: 1.631 ns at u_farrow.far_q1[11]$_DFF_P_/CLK, limit 1.5 ns
    PASS func/slow skew: 0.144 ns
    NOTE func/slow free registers: mean arrival 1.529 ns over 2070 sinks

The whole tree sat late, not only the gated branches. The tree builder reported that its skew
bound of 0.1 ns went mostly to its routing reserve, so it padded every branch toward the latest
gated one. A looser bound trades skew, which had 156 ps of room, for insertion. The 0.10 row is
the base flow at commit ceba1c0 with 4 threads; the others are the base flow to the final
database with the own clock check at commit 8fdec1e with 8 threads:

============  ===============  ==========  ===========  ===========  ===============
Bound (ns)    Insertion (ns)   Skew (ns)   Slew (ns)    Setup (ns)   Result
============  ===============  ==========  ===========  ===========  ===============
0.10          1.631            0.144       0.114        --           insertion over
0.14          1.477            0.183       0.109        +0.574       pass
0.16          1.452            0.244       0.132        +0.665       pass
0.20          1.373            0.300       --           +0.355       SRAM clocks 0.18 ns early
============  ===============  ==========  ===========  ===========  ===============

We took 0.16 ns, which leaves 48 ps of insertion and 56 ps of skew margin. The revised design's
ECO on that base added 28 cells and 10 in timing repair, moved 2, and kept the new flop on an
ungated leaf; its own checks passed.
