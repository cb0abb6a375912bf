Trial outline: the core from the first synthesis
================================================

The first full synthesis of the block gave 60,240 cells, of which 55,907 are logic cells
(buffers and ties aside), 5,723 registers and 13 clock gates, with 0.79 mm2 of standard cells.
The plan's 31,000 cells and 0.68 mm2 after the tree were estimates; by module the largest are
the band-edge filters (10,100 cells), the Farrow interpolator (7,300), the pilot phase
estimator (6,100), the derotator (5,400) and the detector (4,800).

On the planned core of 1,820 x 1,210 um the placed block filled 65.8% of the core, and the
worst setup path missed by 0.61 ns::

    Startpoint: u_farrow.mu_stage2[2][3]$_DFF_P_   Endpoint: u_farrow.far_i1[2]$_DFF_P_
    u_farrow.mu_stage2[2][3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  0.14 pF  0.87 ns
    _106276_/Y (sg13g2_o21ai_1)                            0.10 pF  1.13 ns
    -0.61   slack (VIOLATED)

Both loads are wires of some 170 um: the die was full, and the Farrow output register was
pulled between its cone in the sample ring channel and its readers north of the even bank.

We sized the core for 56% at the routed stage instead: 0.90 mm2 of placed cells, about
0.04 mm2 for the clock tree and hold cells and 0.53 mm2 of SRAM need 2.62 mm2, and the next
exact 3:2 core on the row grid is 4,158 sites by 352 rows (1,995.84 x 1,330.56 um). The same
netlist then placed at 53.7% and met setup by 0.04 ns.

===========================  ==============  ==============
Figure                       1,820 x 1,210   1,996 x 1,331
===========================  ==============  ==============
utilization (placed)         65.8%           53.7%
worst setup slack            -0.61 ns        +0.04 ns
total negative slack         -1.81 ns        0.00 ns
===========================  ==============  ==============

The outline is fixed at RTL freeze from the measured area, and the RTL has shrunk since (see
the trial placement record), so this core is an upper bound for now.
