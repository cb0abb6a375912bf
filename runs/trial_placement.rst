Trial placement: the RTL of the first full netlist
==================================================

This run takes the RTL as it stood when every unit was in, through synthesis, floorplan,
global and detailed placement, the equivalence proof and the early sign-off run. Timing is
at the slow corner in mode ``func`` with ideal clocks and placement parasitics.

=========================  =================================================
Figure                     Value
=========================  =================================================
cells (synthesis)          54,875, of which 52,585 logic cells
registers, clock gates     5,368 (all scan flops after the swap), 13
standard-cell area         725,643 um2 synthesized, 829,694 um2 placed
utilization (placed)       51.1% of 1,995.84 x 1,330.56 um
worst setup slack          +0.65 ns, TNS 0
worst hold slack           -0.66 ns, at SRAM data inputs (A_DIN)
global-route overflow      0 (wire length 3.35 m)
scan chains                8 of 671 flops, no inversion, none ends on a synchronizer
=========================  =================================================

The latest paths are the Farrow's second multiply (``u_farrow.mu_stage2[0][2]`` to
``u_farrow.far_i0[0]``, some 36 gates, arrival 6.17 ns against 6.82 ns), the band-edge
coefficient products (``u_cfg.be_coef[2][1]`` to ``u_band_edge.pair_product_q[1][12]``,
+0.67 ns) and the pilot CORDIC step (``u_pilot_phase.u_cordic.step[3]`` to ``x[24]``,
+0.67 ns). The timing NCO update, the plan's known risk, meets by 0.75 ns, and the SRAM read registers
by 0.90 ns after DOUT arrives at 5.56 ns. Hold
misses lie at the SRAM inputs, whose hold times reach 0.97 ns at this corner; they are mended
after the clock tree, at the fast corner.

Repair after placement
----------------------

Before a setup repair was added after global placement, one netlist of the same RTL met
everywhere but one path, which missed by 0.76 ns: ``_102350_`` (sg13g2_a21oi_1) drove
``u_farrow.far_q0[2]`` 480 um away, with 0.13 pF and a 1.67 ns slew, because the register sat
beside its readers north of the sample ring and its cone south of it. ``repair_timing -setup``
with a 0.05 ns margin takes 2 s and mends such wires; with it that netlist placed at +0.61 ns.
It puts inverter pairs on register outputs, so the floorplan check follows scan chains
through inverters too.

SRAM views
----------

The platform's Liberty of both single-port SRAMs gives ``A_DOUT`` a capacitance limit of
``"6.4e-14"`` in pF, so repair reported 256 violations on pins that drive only their read
registers. The kit's views differ only in that limit (0.064 pF), so the flow reads the kit's
SRAM views, and both constraint files set 0.064 pF on these pins for the sign-off run, which
reads the platform's.

Equivalence
-----------

One proof from the RTL to the placed netlist found no relation between registers after
7 minutes, because placement repair rebuilt cones that the synthesis stages do not describe.
Two proofs, the RTL against the synthesized netlist (guided by the stages) and that netlist
against the placed one, both pass, in 16 s together. The reference holds an x from
``rtl/tcr_phase_step.sv`` line 92, where a read of ``multiplier`` can pass the end of
``[6:0]``; the job lets that x take any value. A copy of the placed netlist with one
``sg13g2_nand2_1`` changed to ``sg13g2_nor2_1`` fails the second proof (NOT-EQUIVALENT,
exit 1). An earlier RTL had a combinational loop through ``eq_flush`` between the pilot ring
and the pilot phase estimator; synthesis then relaxed the whole clock (missed by 1.63 ns,
FLOW-042) and the proof stopped at the loop.

Checks and run times
--------------------

The early sign-off run passes lock, sdc, constrained and exceptions in both modes. The
floorplan check passes on this DEF and fails on a copy with the loop-state RAM turned to
R90 (``make check-floorplan-fault``).

==================  ========
Step                Time
==================  ========
synthesis           9 s
floorplan           1 s
placement           7 s
equivalence         16 s
early sign-off      31 s
floorplan check     5 s
==================  ========

Not run: the clock tree, routing, the fast corner, static drop and the shift mode's timing
in the flow (the early run reads its constraints only).
