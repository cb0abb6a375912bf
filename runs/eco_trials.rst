Functional ECO on the routed base
=================================

The ECO script was developed on copies of the base's routed database, and each trial was judged
by the sign-off command on the groups that an ECO can break (``--only
frozen,goals,slack,electrical,routing,antenna,placement``, with equiv and rtl where the patch
changed). Three trials decided the script as it stands.

Clock tree exception (run eco-dev-frozen). The new ``write_held`` flop joins an existing clock
leaf, and the frozen clock tree counts its sinks::

    fail frozen: 1 changes: u_pilot_ring.u_pilot_arbiter.write_held$_DFF_PN0_ (added)

The flop lands on a leaf that the base left at 6 sinks for it, as the plan asks, so the register
is listed under the configuration's ``[frozen] except`` with that reason. No other change to the
tree, ports, pins or outline was found.

Setup on the revised write path (trial on a copy of the five-tap base). The revised synthesis
drove long wires round bank 3 with its smallest gates, and the ECO's first timing repair left
1.6 ns edges there. Sign-off timed that path 0.47 ns slower than the flow's nominal extraction
(about 0.2 ns on the base's worst paths) and missed setup by 0.076 ns. The ECO's timing repair
now holds the ECO's own cells to 0.63 ns edges with 0.7 ns of setup margin, and may change only
cells on nets the ECO touched. The repair then added 34 buffers and resized 4 cells, and setup
came back to the base's +0.415 ns (run eco-dev-run2b).

Equivalence of the stall counter (run eco-dev-logic2)::

    fail equiv: 32 of 5394 registers' next states differ from the synthesised netlist:
         u_cfg.counter[3][0], u_cfg.counter[3][10], u_cfg.counter[3][11], ...

The revised synthesis keeps the ``RING_STALLS`` counter with its increment tied low. The patch
script had matched nets of the two netlists by simulation patterns alone, and took each counter
bit's own output as its next state, since random patterns never raised the counter clear. The
script now proves every net that it takes from the base and every endpoint its patch reaches
with z3 on the two cones (996 endpoints), and ties the counter's increment low in the layout
instead. The revised routed netlist is then proved equal to the patched RTL (``make
eco-equiv``, scan_en low), and the base's routed netlist fails that proof, as it must
(``make eco-equiv-fault``).

================================  ===============  ===============  ================
Figure                            eco-dev-layout2  eco-dev-run2b    limit
================================  ===============  ===============  ================
setup, func, slow                 +0.415 ns        +0.415 ns        0
hold, fast                        +0.060 ns        +0.060 ns        0
cells added                       69               73               150
cells moved                       --               4                300
nets routed again                 --               176              --
================================  ===============  ===============  ================

Only one of the 40 spare cells took a gate. Most of the changed cones belong south of bank 3,
about 180 um from the spares in the channel, beyond the 150 um that the script allows a gate
to move from its inputs, so the others went to free sites beside the banks.
