Trial global route: vias under the core Metal5 straps
=====================================================

A trial global route of the placed block overflowed by 13,985, almost all of it vertical
(Metal2 6,120 and Metal4 7,403), although the layers were only 24% used. The overflowing
gcells lay in rows 75.6 um apart, one under each core Metal5 strap (y = 36, 108, 187, 259 um
and so on), across the whole width of the core.

The core Metal5 straps are centred over a rail of their own net, and the rail joins the strap
through a Metal1 to Metal5 via stack, because a stack up to TopMetal1 has no room beside a
2.2 um strap. The grid generator drew each such stack as one via array along the full rail
(for example ``via1_2_1024360_440_1_2498``, 2,498 cuts in one row), so Metal2, Metal3 and
Metal4 carried a bar under every strap that no vertical wire could cross.

We split the stack into single cuts every 4.8 um on Metal2 to Metal4 (``-split_cuts`` of the
connection). The power grid still reports no unconnected rail.

==========================  =============  ===========
Figure                      one via array  split cuts
==========================  =============  ===========
total overflow              13,985         1,004
Metal2 / Metal4 overflow    6,120 / 7,403  157 / 162
wire length (global route)  4.26 m         3.77 m
worst setup slack           +0.61 ns       +0.61 ns
==========================  =============  ===========

The remaining 1,004 lay at the east mouth of the sample ring channel (656, horizontal) and in
the 11.5 um strip between the west die edge and the sample ring (313, vertical), where nets
between logic north and south of the ring go round its west end. A placement density of 0.50
in place of 0.60 gave 15,649 with the old vias, and routability-driven placement 14,910, so
neither was kept. Static drop on the split vias is not measured yet.
