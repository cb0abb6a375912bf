Timing correlation with sign-off
================================

Release 1.1 was signed off at +0.079 ns of setup slack, while the flow's own final report read
+0.577 ns on the same routed block (review finding F6). Repair after routing, the timing ECO
and every trial judged that kinder picture. We traced the gap on release 1.1's final database
(commit a673e4e) and changed the flow so that it times what sign-off times.

Cause
-----

Three differences were found, each measured by timing release 1.1's database in the router's
timer with the parasitics of one side and the other:

- Sign-off extracts once and times the slow corner with every capacitance 12% higher and the
  fast corner 12% lower (``*C_UNIT 1.12 PF`` and ``0.88 PF``). The flow read one nominal
  extraction in every scene. This alone is worth 0.5 ns on the worst path, whose two weak gates
  on long wires make its delay almost proportional to capacitance.
- The platform's wire values were set without naming a scene, which also wrote the via
  resistances of the technology: 2 ohms a cut against the LEF's 20 (22 for contacts). Clock
  nets, with many vias, came out fast, which moved hold and setup by up to 26 ps.
- The router's own extractor reads about 4% more capacitance than OpenROAD's (median over
  29,249 nets above 2 fF; 6% on clock nets), which sign-off runs. With the first two fixed this
  left the router's picture up to 0.097 ns pessimistic on the pilot phase interpolator's paths.

Fix
---

- Every scene carries its corner's capacitance scale, on estimates as on extracted wires: the
  platform's wire values are set once for each scene with the capacitance scaled, and after
  routing each scene reads a copy of the nominal SPEF whose ``*C_UNIT`` carries the scale.
- The routed block is extracted by OpenROAD's extractor from the DEF and the LEFs, as sign-off
  does, in the timing ECO and the final stage. The nominal SPEF stays where the clock check and
  the hand-off views read it, with ``tcr_slow.spef`` and ``tcr_fast.spef`` beside it.
- The constraints are read again once the extracted wires are in, because the port budgets
  count from the mean clock arrival measured when they are read.
- The final stage writes the worst 20 endpoints of each mode (setup at the slow corner, hold at
  the fast corner) to ``final_paths.txt``, and the same endpoints on the nominal wires to
  ``final_paths_nominal.txt``. ``make check-timing-correlation`` sets them beside sign-off's
  slack of each endpoint and fails beyond 30 ps.

Before and after
----------------

Largest difference, flow minus sign-off, over the 20 worst endpoints of each section. The
release 1.1 rows time its final database against its release sign-off run; the release 1.2
rows are the flow's final stage against ``signoff run --only slack --out build/signoff/corr``
on the same build.

=========================================  ==========  ==========  ==========  ==========
Picture                                    func setup  func hold   shift       shift hold
                                           slow (ns)   fast (ns)   setup slow  fast (ns)
                                                                   (ns)
=========================================  ==========  ==========  ==========  ==========
1.1, router's extraction, nominal           +0.498      +0.017      +0.045      +0.017
1.1, router's extraction, corner scales     -0.091      -0.026      -0.015      -0.026
1.1, OpenROAD extraction, corner scales     -0.002      -0.004      -0.001      -0.004
1.2, OpenROAD extraction, nominal           +0.157      -0.036      +0.048      -0.036
1.2, OpenROAD extraction, corner scales     -0.001      -0.039      +0.000      -0.039
=========================================  ==========  ==========  ==========  ==========

On the release 1.2 build the flow reads +0.750 ns of setup and +0.093 ns of hold, and sign-off
+0.751 ns and +0.093 ns. Every row of the tables below is within 1 ps, except one. The output
``scan_out[1]`` misses hold at the fast corner by 38.5 ps more in the flow than in sign-off
(+0.102 against +0.140 ns). Its output budget counts from the register whose clock arrival is
nearest the mean. Sign-off times each corner in a session of its own and picks that register at
each corner (``u_farrow.cand_x0[1][1][2]`` at the fast one), while the flow times both corners
in one session and picks the register nearest the mean over all of them
(``u_carrier_loop.prop[23]``). The flow is the pessimistic side, and the check fails on this row.

Output budgets at each corner
-----------------------------

The diagnosis above (finding G3) was incomplete. On the release 1.2 layout the register that
the flow picked over both corners (``u_band_edge.be_upper_q[4]``) lies within 0.3 ps of the mean
arrival at each corner, so the choice itself is worth under 1 ps. The gap on the ``sym_``
outputs comes from the way the two timers use the reference register of an output budget. We
timed ``sym_i[4]`` in both, with the register that sign-off had picked at each corner:

======================================  ===========  ============
Check of ``sym_i[4]``, reference        Router (ns)  OpenSTA (ns)
======================================  ===========  ============
hold, fast, ``centre_product_q[1]``     +0.08        +0.13
hold, slow, ``q_term0[17]``             +0.28        +0.39
setup, slow, ``q_term0[17]``            +3.29        +3.40
======================================  ===========  ============

The router's timer takes the register as a capturing clock: its late arrival for hold and its
early one for setup, with credit for the clock path that it shares with the launching register.
OpenSTA takes the early arrival for hold and the late one for setup, without that credit. Input
budgets are timed alike by both. The gap is a tenth of the clock latency less that credit, so
it moves with the register picked, and it reached 106 ps on the setup of ``scan_out[0]``, which
the 20 worst endpoints never showed.

We changed the flow as follows:

- From the clock tree on, each mode is read once for every corner, into a mode of its own with
  one scene of the same name (``func_slow`` and so on).
- After the tree and on every extraction, each mode and corner is read in a short session of
  its own on a copy of the layout, so that its reference register is picked at that corner
  alone, as sign-off picks it. The four sessions run side by side.
- In the budgets that each session writes, an output's reference register is replaced by its
  arrival at that corner, early for hold and late for setup, so the router times the output as
  OpenSTA does. Input budgets keep their register.
- The final stage lists every output port, and ``make check-timing-correlation`` holds them to
  the same 30 ps. Its fault run adds a copy of the list with one output hold 40 ps worse.
- The hand-off constraints keep one register for both corners, since the chip times one file at
  every corner, but now pick it on the extracted wires. The release 1.2 views had picked it on a
  layout without wires, 19.5 ps from the slow corner's mean.

Largest difference, flow minus sign-off, in ns. The release 1.2 column is its release build
against its release sign-off run, with the output ports timed by the release 1.2 scripts on that
layout. The release 1.3 column is ``make final`` at commit 3fc3263 (``PNR_THREADS=4``) against
``signoff run signoff/tcr.toml --only slack --out build/signoff/corr13`` on the same build.

============================  ===========  ===========
Section                       Release 1.2  Release 1.3
============================  ===========  ===========
func setup slow, 20 worst     -0.001       -0.001
func hold fast, 20 worst      -0.029       +0.000
shift setup slow, 20 worst    +0.001       -0.001
shift hold fast, 20 worst     -0.029       +0.000
func setup slow, 54 outputs   -0.106       -0.001
func hold fast, 54 outputs    -0.047       +0.000
shift setup slow, 54 outputs  -0.106       -0.001
shift hold fast, 54 outputs   -0.047       +0.000
============================  ===========  ===========

The flow reads +0.631 ns of setup and +0.091 ns of hold, as does sign-off. The new scripts on
the release 1.2 layout itself also bring every output port within 0.5 ps. The sessions pick
other registers than sign-off (``u_derotator.rot_i0[10]`` against
``u_pilot_phase.u_frame_grid.xa[4]`` at the slow corner), because the constraints' helper
measures arrivals in the router with commands of its own and several registers lie within
0.1 ps of the mean. Each reading of the budgets takes about 1.3 s on the placed block and 3 s on
the routed one, against 2.5 s and 4.3 s for the reading over all corners that it replaces, and
reading four modes at the start of each routed stage adds 1.6 s. The flow from the floorplan
to the final stage took 4 min 4 s at four threads, and the slack check 144 s.

Left open:

- The tree stage's report and the routing stage's global-route report keep their old picture.
  Neither repairs anything.
- The revision's timing ECO ran on release 1.2's revised database with the same repairs and
  slacks, except the worst setup at the fast corner, 0.026 ns higher. Its final stage and
  sign-off were not run again.
- Away from the ports, endpoints beyond the 20 worst differ by up to 102 ps of hold on the
  detector's products (flow pessimistic), because the router's timer takes the inputs of a gate
  as switching together. Timed one by one, every endpoint agrees within 3 ps of hold. SRAM read
  data registers read up to 15 ps less setup slack than in sign-off, which we have not traced.

Transition limit and worst paths
--------------------------------

The constraints now hold data transitions to 0.5 ns at every corner (finding F8), and repair
meets that on the correlated picture: with 10% in hand on placed estimates and 5% after
routing. A net that the routed repair buffers is timed on its estimate until it is routed. On
the first build one such net ran round the odd sample bank and came out at 0.93 ns, so the
timing ECO extracts once more and repairs what is still over a limit. The limit is set on the
clock's data paths: the timer gives tie nets no transition, and sign-off found 109 pins over
0.5 ns on the tie nets that hold RESET_B of registers without reset, which never switch.

=================================  ======================  ======================
Figure                             release 1.1             release 1.2 build
=================================  ======================  ======================
setup, func, slow (sign-off)       +0.079 ns               +0.751 ns
setup, func, slow (flow)           +0.577 ns               +0.750 ns
hold, fast (sign-off)              +0.077 ns               +0.093 ns
worst data transition, slow        1.70 ns                 0.43 ns (limit 0.5)
electrical (sign-off)              pass (Liberty limits)   pass (19 of 19)
cell area, fill aside              870,555 um2             906,819 um2
utilization (outline check)        55.72%                  57.17%
=================================  ======================  ======================

The release 1.2 column is ``make final`` at commit 3682561 with ``signoff run --only
slack,electrical --out build/signoff/f8``, and ``make check-outline``. The release 1.1 worst
transition is the router's timer on its database with the slow scale. The area rose by 36,300
um2, most of it in global placement, whose timing-driven repair added 64,200 um2 of buffers and
sizes where release 1.1's added 33,200 um2.

The worst setup paths are now limited by logic depth, not wires. Release 1.1's worst path
(pilot ring ``emit_count`` to ``out_q``, +0.079 ns) spent 3.2 ns in an a22oi_1 at 117 fF and a
nand4_1 at 83 fF. On the new build the worst path runs from ``u_pilot_phase.first_q[13]`` to
``product_qq[28]`` (+0.750 ns): 27 cells and 6.02 ns of data path, no transition above 0.27 ns
and no load above 0.07 pF. The next is the timing NCO update from ``u_timing_loop.upd`` to
``u_timing_nco.position[33]`` (+0.767 ns): 42 cells in 5.99 ns, about 0.14 ns a cell, no
transition above 0.19 ns.

Endpoints
---------

Release 1.2 build, OpenROAD extraction with corner scales (``build/flow/reports/final_paths.txt``
against ``build/signoff/corr``).

Mode func, setup at the slow corner:

==  =====================================================  =========  =============  ===============
#   Endpoint                                               Flow (ns)  Sign-off (ns)  Difference (ns)
==  =====================================================  =========  =============  ===============
1   u_pilot_phase.product_qq[28]$_DFFE_PP_/D               +0.750     +0.751         -0.000
2   u_timing_nco.position[33]$_DFFE_PP0P_/D                +0.767     +0.768         -0.001
3   u_timing_nco.position[29]$_DFFE_PP1P_/D                +0.786     +0.787         -0.001
4   u_pilot_phase.product_qq[26]$_DFFE_PP_/D               +0.790     +0.790         -0.000
5   u_pilot_phase.product_qq[29]$_DFFE_PP_/D               +0.795     +0.795         -0.000
6   u_pilot_phase.product_qq[33]$_DFFE_PP_/D               +0.800     +0.800         -0.000
7   u_pilot_phase.product_qq[32]$_DFFE_PP_/D               +0.806     +0.806         -0.000
8   u_pilot_phase.product_qq[30]$_DFFE_PP_/D               +0.807     +0.807         -0.000
9   u_pilot_phase.product_ii[32]$_DFFE_PP_/D               +0.813     +0.814         -0.000
10  u_pilot_phase.u_cordic.x[24]$_DFFE_PP_/D               +0.819     +0.819         -0.001
11  u_pilot_phase.slope_err[15]$_DFFE_PP_/D                +0.835     +0.836         -0.001
12  u_phase_interp.u_phase_step.start_phase[31]$_DFF_P_/D  +0.835     +0.836         -0.000
13  u_pilot_phase.product_ii[33]$_DFFE_PP_/D               +0.836     +0.836         -0.000
14  u_farrow.far_i1[1]$_DFF_P_/D                           +0.841     +0.841         -0.000
15  u_pilot_phase.u_cordic.x[23]$_DFFE_PP_/D               +0.842     +0.843         -0.001
16  u_band_edge.centre_product_q[11]$_DFF_P_/D             +0.844     +0.844         +0.000
17  u_pilot_ring.lost_pending[12]$_DFF_PP0_/D              +0.844     +0.845         -0.001
18  u_timing_nco.position[31]$_DFFE_PP0P_/D                +0.845     +0.846         -0.001
19  u_farrow.far_i1[3]$_DFF_P_/D                           +0.847     +0.847         -0.000
20  u_phase_interp.accumulator[31]$_DFF_P_/D               +0.848     +0.849         -0.001
==  =====================================================  =========  =============  ===============

Mode func, hold at the fast corner:

==  ===============================================  =========  =============  ===============
#   Endpoint                                         Flow (ns)  Sign-off (ns)  Difference (ns)
==  ===============================================  =========  =============  ===============
1   u_sample_ring.u_bank_even.u_macro/B_ADDR[1]      +0.093     +0.093         +0.000
2   u_pilot_ring.u_bank0.u_macro/A_DIN[8]            +0.095     +0.095         -0.000
3   u_pilot_ring.u_bank2.u_macro/A_DIN[31]           +0.097     +0.097         -0.000
4   u_pilot_phase.u_frame_grid.yb[13]$_DFFE_PP_/SCD  +0.098     +0.098         -0.000
5   u_cfg.in_data_q[6]$_DFF_P_/D                     +0.099     +0.099         -0.000
6   u_cfg.in_data_q[2]$_DFF_P_/D                     +0.099     +0.100         -0.000
7   u_sample_ring.u_bank_even.u_macro/B_ADDR[2]      +0.099     +0.099         +0.000
8   u_pilot_ring.u_bank2.u_macro/A_DIN[45]           +0.100     +0.100         +0.000
9   u_sample_ring.u_bank_even.u_macro/A_DIN[5]       +0.100     +0.100         +0.000
10  u_sample_ring.port_i1[2]$_DFF_P_/D               +0.101     +0.101         -0.000
11  u_cfg.in_data_q[15]$_DFF_P_/D                    +0.101     +0.101         -0.000
12  u_lock_detect.u_state_ram.u_macro/A_ADDR[4]      +0.101     +0.101         +0.000
13  u_sample_ring.u_bank_odd.u_macro/B_ADDR[1]       +0.102     +0.101         +0.000
14  scan_out[1]                                      +0.102     +0.140         -0.039
15  u_sample_ring.port_i0[7]$_DFF_P_/D               +0.102     +0.102         -0.000
16  u_cfg.in_data_q[9]$_DFF_P_/D                     +0.102     +0.103         -0.000
17  u_cfg.in_data_q[0]$_DFF_P_/D                     +0.102     +0.103         -0.000
18  u_sample_ring.u_bank_even.u_macro/A_DIN[2]       +0.103     +0.103         +0.000
19  u_sample_ring.u_bank_odd.u_macro/A_DIN[1]        +0.103     +0.103         +0.000
20  u_sample_ring.u_bank_odd.u_macro/A_DIN[3]        +0.103     +0.103         +0.000
==  ===============================================  =========  =============  ===============

Mode shift, setup at the slow corner:

==  =====================================  =========  =============  ===============
#   Endpoint                               Flow (ns)  Sign-off (ns)  Difference (ns)
==  =====================================  =========  =============  ===============
1   u_reset_sync.stage2$_DFF_PN0_/RESET_B  +2.612     +2.612         +0.000
2   u_reset_sync.stage1$_DFF_PN0_/RESET_B  +2.612     +2.612         +0.000
3   u_symbol_out.skid[0]$_DFFE_PP_/D       +9.546     +9.546         -0.000
4   u_symbol_out.skid[11]$_DFFE_PP_/D      +9.549     +9.549         -0.000
5   u_symbol_out.skid[1]$_DFFE_PP_/D       +9.550     +9.550         -0.000
6   u_symbol_out.skid[8]$_DFFE_PP_/D       +9.553     +9.553         -0.000
7   u_symbol_out.skid[19]$_DFFE_PP_/D      +9.557     +9.557         +0.000
8   u_symbol_out.skid[3]$_DFFE_PP_/D       +9.559     +9.559         +0.000
9   u_symbol_out.skid[9]$_DFFE_PP_/D       +9.560     +9.560         -0.000
10  u_symbol_out.skid[24]$_DFFE_PP_/D      +9.570     +9.570         +0.000
11  u_symbol_out.skid[23]$_DFFE_PP_/D      +9.573     +9.573         +0.000
12  u_symbol_out.skid[2]$_DFFE_PP_/D       +9.573     +9.573         -0.000
13  u_symbol_out.skid[14]$_DFFE_PP_/D      +9.573     +9.573         +0.000
14  u_symbol_out.skid[15]$_DFFE_PP_/D      +9.578     +9.578         +0.000
15  u_symbol_out.skid[13]$_DFFE_PP_/D      +9.586     +9.586         +0.000
16  u_symbol_out.skid[10]$_DFFE_PP_/D      +9.586     +9.586         +0.000
17  u_symbol_out.skid[4]$_DFFE_PP_/D       +9.600     +9.600         +0.000
18  u_symbol_out.sym_q[2]$_DFFE_PP_/D      +9.724     +9.724         -0.000
19  u_symbol_out.sym_i[6]$_DFFE_PP_/D      +9.753     +9.753         -0.000
20  u_symbol_out.sym_i[10]$_DFFE_PP_/D     +9.787     +9.787         -0.000
==  =====================================  =========  =============  ===============

Mode shift, hold at the fast corner:

==  ===============================================  =========  =============  ===============
#   Endpoint                                         Flow (ns)  Sign-off (ns)  Difference (ns)
==  ===============================================  =========  =============  ===============
1   u_sample_ring.u_bank_even.u_macro/B_ADDR[1]      +0.093     +0.093         +0.000
2   u_pilot_ring.u_bank0.u_macro/A_DIN[8]            +0.095     +0.095         -0.000
3   u_pilot_ring.u_bank2.u_macro/A_DIN[31]           +0.097     +0.097         +0.000
4   u_pilot_phase.u_frame_grid.yb[13]$_DFFE_PP_/SCD  +0.098     +0.098         -0.000
5   u_cfg.in_data_q[6]$_DFF_P_/D                     +0.099     +0.099         -0.000
6   u_cfg.in_data_q[2]$_DFF_P_/D                     +0.099     +0.100         -0.000
7   u_sample_ring.u_bank_even.u_macro/B_ADDR[2]      +0.099     +0.099         +0.000
8   u_pilot_ring.u_bank2.u_macro/A_DIN[45]           +0.100     +0.100         +0.000
9   u_sample_ring.u_bank_even.u_macro/A_DIN[5]       +0.100     +0.100         +0.000
10  u_sample_ring.port_i1[2]$_DFF_P_/D               +0.101     +0.101         -0.000
11  u_cfg.in_data_q[15]$_DFF_P_/D                    +0.101     +0.101         -0.000
12  u_lock_detect.u_state_ram.u_macro/A_ADDR[4]      +0.101     +0.101         +0.000
13  u_sample_ring.u_bank_odd.u_macro/B_ADDR[1]       +0.102     +0.101         +0.000
14  scan_out[1]                                      +0.102     +0.140         -0.039
15  u_sample_ring.port_i0[7]$_DFF_P_/D               +0.102     +0.102         -0.000
16  u_cfg.in_data_q[9]$_DFF_P_/D                     +0.102     +0.103         -0.000
17  u_cfg.in_data_q[0]$_DFF_P_/D                     +0.102     +0.103         -0.000
18  u_sample_ring.u_bank_even.u_macro/A_DIN[2]       +0.103     +0.103         +0.000
19  u_sample_ring.u_bank_odd.u_macro/A_DIN[1]        +0.103     +0.103         +0.000
20  u_sample_ring.u_bank_odd.u_macro/A_DIN[3]        +0.103     +0.103         +0.000
==  ===============================================  =========  =============  ===============

Not run
-------

Only the slack and electrical checks of sign-off ran on this build (``build/signoff/corr`` and
``build/signoff/f8``), not the whole command. The functional ECO's timing (``eco_timing.tcl``)
still reads the nominal extraction in every scene, and the clock check and the hand-off views
read the nominal SPEF at every corner. The typical corner is not among the flow's scenes.

Release 1.3
-----------

On the base of run release-1.3, ``make check-timing-correlation`` compared the flow's final
report with the sign-off command's slack check of the same run:

==============================  =========  ==================  ==========================================
Table                           Endpoints  Largest difference  Where
==============================  =========  ==================  ==========================================
func setup, slow                20         -0.011 ns           ``u_detector.power_lower[31]`` (flow worse)
func setup, slow, output ports  54         -0.001 ns           ``cfg_out_last``
func hold, fast                 20         0.000 ns            --
func hold, fast, output ports   54         0.000 ns            --
shift setup, slow               20         -0.001 ns           ``cfg_out_data[12]``
shift hold, fast                20         0.000 ns            --
==============================  =========  ==================  ==========================================

The hold of the ``sym_`` outputs now agrees to the picosecond. The detector's power products
read up to 11 ps worse in the flow (28 ps on the first layout of release 1.3, at commit
c3edb68), because the router times the inputs of a gate that carry
one signal as switching together, where sign-off takes them one by one. The router's setting
that times them as sign-off does brought these endpoints within 3 ps on a trial build, but cost
2,200 um2 in placement, and was not kept (``runs/release_1_3.rst``). The difference is on the
safe side and inside the check's 30 ps.
