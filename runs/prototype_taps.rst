Prototype length: cell count by BE_TAPS
=======================================

The plan sizes the block at about 31,000 cells. BE_TAPS (odd, 5 to 11) is the one size
setting that the plan leaves open, so we synthesized the present RTL at each value with the
project's synthesis script (slow corner, 7.41 ns) and counted the cells. Logic cells are all
standard cells but buffers and ties; the count includes registers and clock gates.

=======  ===========  ============  =========  ==========  ====================
BE_TAPS  Cells        Logic cells   Registers  Buffers     Cell area (um2)
=======  ===========  ============  =========  ==========  ====================
5        55,525       53,234        5,386      2,282       733,663
7        57,410       55,016        5,503      2,385       756,070
9        58,932       56,469        5,620      2,454       774,036
11       60,914       58,273        5,737      2,632       797,814
=======  ===========  ============  =========  ==========  ====================

Each pair of taps adds about 1,600 logic cells: one coefficient register, one complex
product for the folded pair and the longer delay line. The smallest setting, 5, is the
nearest to 31,000 and is the build's setting from this run on. It still lies 22,000 cells
(72%) above the plan's estimate. The excess is not in the prototype but in the exact
arithmetic of the other units: the Farrow interpolator's two lanes, the derotator, the
detector's squares and the coherent reference estimator's 17 x 17 products, each
pipelined for 7.41 ns. Nothing was cut or padded to move the count.

The reference model locks in every closed-loop case at five taps with no decision errors
(``python3 model/gen_cases.py``), and the chain unit test matches it bit for bit at 5, 7, 9
and 11 taps (``make unit-loops``).

The first synthesis of the full RTL (trial outline record) gave 55,907 logic cells at seven
taps; the figures above are from the RTL of this run.
