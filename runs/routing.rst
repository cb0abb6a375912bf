Routing: Via4 cuts under the core straps, overflow, and hold after routing
==========================================================================

The first route of the repaired block, on the 1,995.84 x 1,330.56 um core, ended with 5,698
markers, all of one kind::

    [WARNING DRT-9910] 5698 violations are left after 6 rounds; this layout does not close.
    Violations left: 5698 Minimum Cut on Via4.
      bbox = (14.3250, 45.2650) - (14.5150, 45.4550) on Layer Via4   net:VSS

They were the single Via4 cuts that join each rail to the core Metal5 strap above it. The
technology LEF asks for two cuts in any via to a Metal5 wire of 1.4 um or wider, and the
straps were 2.2 um. The rail has room for one cut every 4.8 um, so the straps are now 1.2 um
wide; the router then finished with no marker.

The global route held back 65% of Metal2 and 50% of Metal3 and overflowed by 97 tracks in the
strip between the west die edge and the sample ring, where nets between logic north and south
of the ring go round its west end. The flow now holds back 30% of Metal2 and Metal3 and 15%
above; the global route has no overflow, and detailed routing still takes 6 s.

==========================  ==============  ================
Figure                      first route     flow's route
==========================  ==============  ================
core Metal5 strap width     2.2 um          1.2 um
Metal2 / Metal3 held back   65% / 50%       30% / 30%
global-route overflow       97              0
router markers              5,698 (Via4)    0
==========================  ==============  ================

Hold after routing
------------------

Hold was repaired after the tree with 0.1 ns in hand at both corners. On extracted wires the
routed block then missed hold by 27 ps at the fast corner, at SRAM inputs, because routing
moved the clock arrival at the banks::

    Startpoint: u_pilot_ring.read_word[3]$_DFFE_PP0P_
    Endpoint: u_pilot_ring.u_bank0.u_macro
              -0.03   slack (VIOLATED)

A margin of 0.2 ns before routing met hold by 129 ps after it, but took 2,932 hold buffers
against 384, almost all on scan paths that did not need them. The flow keeps 0.1 ns and adds a
timing ECO on the routed database: extracted wires, hold repair with 0.05 ns in hand, an
incremental global route and detailed route. It added 67 to 90 hold buffers in the runs since,
and the router cleared the 21 to 24 markers that the edit made.

=======================  ==============  ==================  ===================
Figure                   0.1 ns margin   0.2 ns margin       0.1 ns, routed ECO
=======================  ==============  ==================  ===================
hold buffers             384             2,932               384 + 90
hold, fast corner        -0.027 ns       +0.129 ns           +0.094 ns
setup, slow corner       +0.36 ns        +0.33 ns            +0.36 ns
=======================  ==============  ==================  ===================

Slacks in this record are the flow's, on its nominal extraction. Antenna checks found no
violation after routing in any of these runs; the router cured the few that the global route
left with jumpers.
