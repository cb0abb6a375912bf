Release 1.2
===========

Release 1.2 puts spare cells into the base across the core and makes the revised arbitration a
metal-only change of that base, so that both revisions share one set of base layers. It also
brings the flow's timing picture to sign-off's (F6), sets a data transition limit (F8) and
builds the synchronized reset as a buffer tree (F9). The RTL and the testbench are those of
release 1.1.

Integration trials
------------------

Each trial built the base from the merged sources to the final database in the main build
folder (8 threads), or in a second folder (4 threads) where two ran side by side. The clock
figures are the own clock check's, at the slow corner on the slow corner's parasitics.

Clock tree
~~~~~~~~~~

With the spare flops in the tree and the clock check reading the slow corner's parasitics,
the latest sink missed the plan's 1.5 ns. The latest sinks were always below clock gates, and
the gate farthest from its registers stood 578 um from their centre.

===================================================  ==========  ========  ==========
Trial                                                Insertion   Skew      Result
===================================================  ==========  ========  ==========
spares and reset tree merged, nominal parasitics     1.617 ns    0.271 ns  over
with the timing changes, nominal parasitics          1.541 ns    0.159 ns  over
leaf room beside the arbiter dropped, slow corner    1.582 ns    0.159 ns  over
scan enable and reset trees rebuilt                  1.560 ns    0.187 ns  over
tree bound 0.18 ns                                   1.610 ns    0.292 ns  SRAM clocks early
gate buffers of 16-strength                          1.753 ns    0.236 ns  slew over 150 ps
tree edges aimed at 110 ps                           1.542 ns    0.243 ns  over
each gate moved to the centre of its registers       1.521 ns    0.181 ns  over
and edges at 110 ps, pool shares added               1.618 ns    0.182 ns  over
and tree bound 0.14 ns                               1.620 ns    0.176 ns  over
and edges at 100 ps                                  1.735 ns    0.298 ns  over
and non-default rules on every level                 1.620 ns    0.186 ns  over
and 300 um between tree buffers                      1.791 ns    0.177 ns  over
gates moved, edges at 130 ps, pool shares            1.520 ns    0.181 ns  over, kept
===================================================  ==========  ========  ==========

Moving each clock gate to the centre of its registers is kept, since it shortened every gated
branch. The other settings changed the builder's levels from run to run by more than they
gained, and were taken back. The insertion delay stays open with its figure.

Metal-only revision
~~~~~~~~~~~~~~~~~~~

=====================================================  ==========  ========  =================
Trial                                                  Setup       Hold      Electrical
=====================================================  ==========  ========  =================
arbiter pool only (sign-off: frozen passes)            -2.639 ns   +0.084    217 pins over
pool shares at the word register and bank 0            +0.687 ns   +0.083    56 pins over
and spare buffers on the nets over the limits          +0.686 ns   +0.083    met
=====================================================  ==========  ========  =================

With the arbiter pool alone, the revision's logic ran between the pool, a grid group beside
the commit registers and bank 0's address pins three times on its worst path, on the
smallest cells (``write_word[1]`` to ``commit_words[0]``, 21 cells, 11.0 ns). A share of the
pool now stands at the word register and at bank 0's address pins, and the mapping takes
spares there. The nets that then still passed the 0.5 ns transition limit were driven by
single-strength spares across the channel; each now hands its loads to the nearest free
spare ``buf_4`` (9 of them). The last row is sign-off's own slack, electrical and frozen
checks on that revision (``base_layers`` included), all passing.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit b4acd75 in 46 minutes
(8 threads for the layout, ``-j 8`` for the command), with ``make handoff`` and the kit's extra
DRC rules of both GDS files after it::

    SIGNOFF PASS tcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tcr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    frozen ports, clock_tree, pins, pin_order, outline, base_layers: 0 changes each
    OPEN clock  insertion 1.520 ns at the slow corner against 1.5 ns
    PASS masks: 8 layers differ, none outside the metal stack

Every own check and every fault run passed, but the clock check, whose insertion delay stands
on the open-items list.

====================================  ====================  ====================  ====================  ====================
Figure                                1.1 tcr               1.2 tcr               1.1 tcr_eco           1.2 tcr_eco
====================================  ====================  ====================  ====================  ====================
setup, func, slow corner              +0.079 ns             +0.686 ns             +0.111 ns             +0.686 ns
hold, fast corner                     +0.077 ns             +0.083 ns             +0.077 ns             +0.083 ns
setup, shift, slow corner             +2.612 ns             +2.610 ns             +2.612 ns             +2.610 ns
flow's final setup, func, slow        +0.577 ns             +0.687 ns             --                    +0.687 ns
power, sustained workload             57.82 mW              58.52 mW              57.92 mW              58.62 mW
utilization                           55.72%                57.39%                55.73%                57.39%
cell area                             870,555 um2           912,424 um2           870,763 um2           912,424 um2
logic cells                           52,009                52,009                52,081                52,081
insertion, slow corner (own check)    1.450 ns (nominal)    1.520 ns              1.450 ns (nominal)    1.520 ns
skew, slow corner (own check)         267 ps                162 ps                267 ps                162 ps
clock slew, worst tree pin            113 ps                115 ps                113 ps                115 ps
static IR drop, VDD and VSS           0.150%, 0.118%        0.113%, 0.107%        0.150%, 0.119%        0.113%, 0.107%
spare cells                           40 gates              1,102 (63 flops)      40 gates              1,102, 41 taken
cells added, removed, moved, resized  --                    --                    36, 39, 1, 4          0, 0, 0, 0
nets routed again (sign-off)          --                    --                    176                   147
layers that differ from the base      --                    --                    Activ to Metal5       Metal2 to 5, Via1 to 4
ring read stalls, sustained run       1,427                 1,427                 0                     0
====================================  ====================  ====================  ====================  ====================

The release 1.1 clock figures were read on the nominal extraction; from this release the clock
check reads the slow corner's parasitics. The power rose by 0.7 mW with the spare flops on the
free clock and the buffers of the transition limit.

Timing picture (F6)
~~~~~~~~~~~~~~~~~~~

The tables below are written by ``make check-timing-correlation`` from the flow's final report
and the release run's sign-off reports of the base: the 20 worst endpoints of each mode, setup
at the slow corner and hold at the fast one. Every endpoint agrees within 1 ps except the hold of
three ``sym_`` outputs (29 ps, the flow pessimistic), whose output budget counts from a mean
clock arrival that the flow takes over both corners in one session and sign-off at each corner
alone.

func setup slow

==  ========================================  =========  =============  ===============
#   Endpoint                                  Flow (ns)  Sign-off (ns)  Difference (ns)
==  ========================================  =========  =============  ===============
1   u_pilot_phase.product_qq[33]$_DFFE_PP_/D  +0.687     +0.686         +0.000
2   u_pilot_phase.product_qq[32]$_DFFE_PP_/D  +0.691     +0.691         +0.000
3   u_timing_nco.position[33]$_DFFE_PP0P_/D   +0.702     +0.703         -0.000
4   u_pilot_phase.product_qq[29]$_DFFE_PP_/D  +0.711     +0.711         +0.000
5   u_timing_nco.position[29]$_DFFE_PP1P_/D   +0.721     +0.721         -0.000
6   u_pilot_phase.product_qq[30]$_DFFE_PP_/D  +0.723     +0.723         +0.000
7   u_pilot_phase.product_iq[32]$_DFFE_PP_/D  +0.739     +0.740         -0.001
8   u_pilot_phase.product_iq[28]$_DFFE_PP_/D  +0.752     +0.753         -0.000
9   u_timing_nco.position[32]$_DFFE_PP0P_/D   +0.761     +0.762         -0.000
10  u_pilot_phase.product_qq[24]$_DFFE_PP_/D  +0.764     +0.763         +0.000
11  u_pilot_phase.slope_err[15]$_DFFE_PP_/D   +0.767     +0.767         -0.000
12  u_timing_nco.position[31]$_DFFE_PP0P_/D   +0.768     +0.769         -0.000
13  u_pilot_phase.product_qq[26]$_DFFE_PP_/D  +0.770     +0.770         +0.000
14  u_pilot_phase.total_q[16]$_DFFE_PP_/D     +0.772     +0.773         -0.000
15  u_pilot_phase.u_cordic.y[24]$_DFFE_PP_/D  +0.773     +0.773         -0.001
16  u_pilot_phase.product_qq[31]$_DFFE_PP_/D  +0.779     +0.779         +0.000
17  u_pilot_phase.product_ii[30]$_DFFE_PP_/D  +0.784     +0.784         -0.001
18  u_detector.cross_qi[30]$_DFF_P_/D         +0.785     +0.786         -0.001
19  u_pilot_phase.product_qq[28]$_DFFE_PP_/D  +0.786     +0.785         +0.000
20  u_pilot_phase.product_qq[25]$_DFFE_PP_/D  +0.786     +0.786         +0.000
==  ========================================  =========  =============  ===============

func hold fast

==  ==============================================  =========  =============  ===============
#   Endpoint                                        Flow (ns)  Sign-off (ns)  Difference (ns)
==  ==============================================  =========  =============  ===============
1   u_lock_detect.u_state_ram.u_macro/A_ADDR[0]     +0.083     +0.083         +0.000
2   u_lock_detect.u_state_ram.u_macro/A_ADDR[1]     +0.098     +0.098         +0.000
3   u_sample_ring.u_bank_even.u_macro/B_ADDR[1]     +0.098     +0.098         +0.000
4   u_sample_ring.u_bank_odd.u_macro/B_ADDR[1]      +0.100     +0.100         +0.000
5   u_lock_detect.u_state_ram.u_macro/A_REN         +0.101     +0.101         +0.000
6   u_pilot_ring.u_bank0.u_macro/A_DIN[18]          +0.101     +0.101         -0.000
7   u_pilot_ring.u_bank2.u_macro/A_DIN[18]          +0.102     +0.102         -0.000
8   u_pilot_ring.u_bank0.u_macro/A_DIN[12]          +0.102     +0.103         -0.000
9   u_lock_detect.u_state_ram.u_macro/A_WEN         +0.103     +0.103         +0.000
10  u_sample_ring.u_bank_even.u_macro/B_ADDR[2]     +0.103     +0.103         +0.000
11  sym_i[4]                                        +0.103     +0.132         -0.029
12  u_pilot_ring.u_bank2.u_macro/A_DIN[12]          +0.103     +0.103         -0.000
13  u_lock_detect.u_state_ram.u_macro/A_ADDR[2]     +0.103     +0.103         +0.000
14  u_pilot_phase.queue_entry[3][19]$_DFFE_PP_/SCD  +0.104     +0.104         +0.000
15  u_sample_ring.u_bank_odd.u_macro/B_ADDR[2]      +0.104     +0.104         +0.000
16  sym_i[10]                                       +0.105     +0.134         -0.029
17  u_lock_detect.u_state_ram.u_macro/A_ADDR[4]     +0.107     +0.107         +0.000
18  u_pilot_ring.u_bank3.rd_data[35]$_DFF_P_/SCD    +0.107     +0.108         -0.000
19  sym_q[7]                                        +0.108     +0.136         -0.029
20  u_lock_detect.u_state_ram.u_macro/A_ADDR[5]     +0.108     +0.108         +0.000
==  ==============================================  =========  =============  ===============

shift setup slow

==  =====================================  =========  =============  ===============
#   Endpoint                               Flow (ns)  Sign-off (ns)  Difference (ns)
==  =====================================  =========  =============  ===============
1   u_reset_sync.stage2$_DFF_PN0_/RESET_B  +2.610     +2.610         +0.000
2   u_reset_sync.stage1$_DFF_PN0_/RESET_B  +2.611     +2.611         +0.000
3   u_symbol_out.sym_i[11]$_DFFE_PP_/D     +9.390     +9.389         +0.000
4   u_symbol_out.sym_q[10]$_DFFE_PP_/D     +9.397     +9.396         +0.000
5   u_symbol_out.sym_i[3]$_DFFE_PP_/D      +9.400     +9.400         +0.000
6   u_symbol_out.sym_q[0]$_DFFE_PP_/D      +9.403     +9.403         +0.000
7   u_symbol_out.sym_q[9]$_DFFE_PP_/D      +9.406     +9.406         +0.000
8   u_symbol_out.sym_q[4]$_DFFE_PP_/D      +9.407     +9.407         +0.000
9   u_symbol_out.sym_q[8]$_DFFE_PP_/D      +9.419     +9.418         +0.000
10  u_symbol_out.sym_q[3]$_DFFE_PP_/D      +9.421     +9.421         +0.001
11  u_symbol_out.sym_i[10]$_DFFE_PP_/D     +9.497     +9.497         +0.000
12  u_symbol_out.sym_i[4]$_DFFE_PP_/D      +9.528     +9.528         +0.000
13  u_symbol_out.sym_i[5]$_DFFE_PP_/D      +9.563     +9.563         +0.000
14  u_symbol_out.sym_i[0]$_DFFE_PP_/D      +9.570     +9.570         +0.000
15  u_symbol_out.skid[1]$_DFFE_PP_/D       +9.610     +9.610         +0.000
16  u_symbol_out.skid[0]$_DFFE_PP_/D       +9.619     +9.619         +0.000
17  u_symbol_out.skid[11]$_DFFE_PP_/D      +9.620     +9.619         +0.000
18  u_symbol_out.skid[8]$_DFFE_PP_/D       +9.629     +9.629         +0.000
19  u_symbol_out.skid[9]$_DFFE_PP_/D       +9.632     +9.631         +0.000
20  u_symbol_out.sym_i[9]$_DFFE_PP_/D      +9.639     +9.639         -0.000
==  =====================================  =========  =============  ===============

shift hold fast

==  ==============================================  =========  =============  ===============
#   Endpoint                                        Flow (ns)  Sign-off (ns)  Difference (ns)
==  ==============================================  =========  =============  ===============
1   u_lock_detect.u_state_ram.u_macro/A_ADDR[0]     +0.083     +0.083         +0.000
2   u_lock_detect.u_state_ram.u_macro/A_ADDR[1]     +0.098     +0.098         +0.000
3   u_sample_ring.u_bank_even.u_macro/B_ADDR[1]     +0.098     +0.098         +0.000
4   u_sample_ring.u_bank_odd.u_macro/B_ADDR[1]      +0.100     +0.100         +0.000
5   u_lock_detect.u_state_ram.u_macro/A_REN         +0.101     +0.101         +0.000
6   u_pilot_ring.u_bank0.u_macro/A_DIN[18]          +0.102     +0.101         +0.000
7   u_pilot_ring.u_bank2.u_macro/A_DIN[18]          +0.102     +0.102         +0.000
8   u_pilot_ring.u_bank0.u_macro/A_DIN[12]          +0.102     +0.103         -0.000
9   u_lock_detect.u_state_ram.u_macro/A_WEN         +0.103     +0.103         +0.000
10  u_sample_ring.u_bank_even.u_macro/B_ADDR[2]     +0.103     +0.103         +0.000
11  sym_i[4]                                        +0.103     +0.132         -0.029
12  u_pilot_ring.u_bank2.u_macro/A_DIN[12]          +0.103     +0.103         +0.000
13  u_lock_detect.u_state_ram.u_macro/A_ADDR[2]     +0.103     +0.103         +0.000
14  u_pilot_phase.queue_entry[3][19]$_DFFE_PP_/SCD  +0.104     +0.104         +0.000
15  u_sample_ring.u_bank_odd.u_macro/B_ADDR[2]      +0.104     +0.104         +0.000
16  sym_i[10]                                       +0.105     +0.134         -0.029
17  u_lock_detect.u_state_ram.u_macro/A_ADDR[4]     +0.107     +0.107         +0.000
18  u_pilot_ring.u_bank3.rd_data[35]$_DFF_P_/SCD    +0.107     +0.108         -0.000
19  sym_q[7]                                        +0.108     +0.136         -0.029
20  u_lock_detect.u_state_ram.u_macro/A_ADDR[5]     +0.108     +0.108         +0.000
==  ==============================================  =========  =============  ===============

Worst paths (F7, F8)
~~~~~~~~~~~~~~~~~~~~

On the correlated picture the worst setup path of the base is inside the pilot phase
estimator, ``u_pilot_phase.first_q[10]`` to ``product_qq[33]`` (+0.686 ns), a multiplier of 27
cells that takes 5.81 ns from the clock pin's output, with no edge above 0.27 ns and no load above
70 fF: it is bound by logic depth, not by placement. The next is the timing NCO update
(``u_timing_nco.position[33]``, +0.702 ns, 42 cells). Release 1.1's worst path (pilot ring
``emit_count`` to ``out_q``) lost 0.5 ns to two weak cells on long wires; under the 0.5 ns
transition limit repair sized or buffered them, and it is no longer among the worst 20. No RTL
change was needed. The sign-off command's electrical check holds the 0.5 ns limit at every corner
and mode: the worst data edge is 0.473 ns at the slow corner in the revision (a spare
``a21oi_1`` of the pool).

Reset tree (F9)
~~~~~~~~~~~~~~~

====================  ======  ======  =================  =========================================
Tree                  Loads   Levels  Fan-out by level   Slack
====================  ======  ======  =================  =========================================
``scan_en``           5,521   5       1, 2, 8, 8, 8, 8   constant in both modes
synchronized reset    1,409   4       1, 3, 8, 8, 8      recovery +4.815 ns, removal +0.504 ns
====================  ======  ======  =================  =========================================

Recovery is at the slow corner and removal at the fast one. Release 1.1 reached the pilot ring through a chain of about 20 repair buffers (recovery
+2.211 ns, removal +0.262 ns). The figures are the clock check's of the release run; the worst
recovery endpoint is a spare flop.

Metal-only revision
~~~~~~~~~~~~~~~~~~~

The revision's logic took 28 spares for the patch's gates and its register
(``spare_pool_flop_2``, on an ungated leaf of 5 sinks), one more for a gate built of two kinds,
3 as clones of patch gates over 8 loads, and 9 ``buf_4`` of the pool for nets over the
transition limit; 38 gates of the old cones stay in place with their inputs tied. 94 nets were
routed again by the script, and sign-off counts 147 whose wiring changed. The GDS files of the
two revisions differ in Metal2 to Metal5 and Via1 to Via4 only (``make check-masks``), and
Metal1, the cut and every base layer are shared.

What failed or went unchecked
-----------------------------

- The clock tree's insertion delay, 1.520 ns against 1.5 ns (open item ``clock``).
- Utilization 57.39% against the freeze's 56.2%, with the outline unchanged.
- The kit's density rules were not run. The 862 extra rules ran on both GDS files with no
  marker (run drc-extra-1.2, ``make drc-extra-tcr`` and ``drc-extra-tcr_eco``, 24 minutes each).
- The flow's buffering against coupling noise does not reach the kept reset and scan enable
  nets, and sign-off does not judge noise.
- The revision was checked on this patch only; no other metal-only change was tried on the grid
  groups.
