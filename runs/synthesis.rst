.. ===========================================================================
.. synthesis.rst : runs S1 to S3, the gain lane's first stage
.. ===========================================================================

=====================================
Runs S1 to S3: gain lane first stage
=====================================

The first whole-chip synthesis (S1) missed ``clk_core`` by 2.05 ns, with
ideal clocks and estimated wires, in the first multiply stage of every gain
lane. The report showed the path in two parts:

::

    0.4860  0.4860 v  7  u_core/u_wave_b/gain_station[2]/CLK -> Q (sg13g2_dfrbpq_1)
    0.5449  1.0310 ^  8  u_core/u_wave_b/_1128_/A -> Y (sg13g2_inv_1)
    ...                  five inverters in all, 3.0 ns
    0.4092  3.4068 v  3  u_core/u_wave_b/u_lane_1/_1467_/B -> X (sg13g2_xor2_1)
    ...                  a ripple adder of 27 cells, 6.6 ns
           10.0423       arrival at u_core/u_wave_b/u_lane_1/partial_low[20]/D
            7.9972       required
           -2.0451       slack (violated)

The gain digits of each engine were held in one settings station that fed
all four lanes, about 64 loads a bit, which synthesis buffered through a
chain of inverters. Each lane now keeps its own copy of the digits (S2),
which took the stage to -0.76 ns. The rest of the path was a ripple adder.
Synthesis judged the stage met by its own estimate of the layout and built
the cheapest adder. It now aims 2 ns short of ``clk_core`` (S3), which gave
faster adders for 30 more cells: the report reads -1.745 ns against the
tighter aim, that is +0.26 ns against the real period.

The following table gives the figures before and after.

=====  ==========================================  ============  ========
Run    Change                                      WNS core      Cells
=====  ==========================================  ============  ========
S1     first synthesis                             -2.05 ns      23,951
S2     gain digits per lane                        -0.76 ns      23,662
S3     synthesis aims 2 ns short of ``clk_core``    +0.26 ns      23,692
=====  ==========================================  ============  ========

S1 also gave the counts at FIFO depths 4, 8 and 16 (22,099, 23,951 and
28,070 cells) from scratch copies of the package, which the specification
uses for the depth decision. The sample clock was met in every run.
