.. ===========================================================================
.. compact_layout.rst : runs L1 to L8, layout of the compact derivative
.. ===========================================================================

===================================================
Runs L1 to L8: layout of the compact derivative
===================================================

The compact derivative is the chip with its ten 512 x 64 sample and vector
SRAMs replaced by five RM_IHPSG13_1P_1024x64_c2_bm_bist (784.48 x 336.46 um).
The instruction SRAM stays a 512 x 64. Its flow is the chip's, run with
``make DESIGN=angelica_seq_compact``, and its own settings and scripts are
those of ``flow/angelica_seq_compact``.

The floorplan has one row of two SRAMs for each stream, west and east of a
central spine, every SRAM in R0 with its pins facing the band below it. From
south to north the core holds the south edge band, the DAC B band and row,
the DAC A band and row, the pattern band, the north row (the pattern SRAM
west, the instruction SRAM east, aligned with the top of the row) and the
north band. A channel of 80 um at the top of each band, under the SRAMs,
holds the DOUT registers, the bank mux and the SRAM input drivers. The FIFO
regions cross the spine below the channels. The sequencer takes the east
half of the pattern band and the room below the instruction SRAM. The hub
stands in the spine beside the lower half of the DAC A row, at the centre of
the core. The edge bands, the stations and the SPI write data buffers follow
the chip.

.. image:: ../doc/images/layout_compact.png
   :width: 400

The picture shows the placed layout of run L4 (``3_place.png``, which ``make
DESIGN=angelica_seq_compact images`` writes).

1. Outline
==========

Each size was taken through placement, clock tree and global route, and
judged at global route. The following table gives the figures.

=====  ========  ===========  ============  ===========  ========  ================================
Run    Die       Core width   Spine         Utilization  Overflow  Note
=====  ========  ===========  ============  ===========  ========  ================================
L1     2,690 um  1,970 um     230.4 um      54.40 %      1         below 55 %
L2     2,670 um  1,950 um     208.8 um      55.51 %      1         write data buffers, DAC A channel
L3     2,660 um  1,940 um     201.6 um      56.11 %      2         over 56 %
L4     2,670 um  1,950 um     208.8 um      55.46 %      0         buffers in two columns
=====  ========  ===========  ============  ===========  ========  ================================

The die is therefore 2,670 um, the smallest size on a 10 um step that stays
under 56%. The spine is what the core leaves beside two SRAMs, their halos
and two 70 um edge bands, with its edges moved in onto the 7.2 um gcell
grid. The stream bands are 223.02 um high, and the north band 196.5 um.

The overflow of L2 was one horizontal gcell edge at the spine end of the
DAC A channel (east half), where the 64 write data wires leave the block of
channel buffers along the channel. In L4 the buffers stand in two columns of
32 rows instead of four columns of 16, which spreads those wires over twice
the height, and global route had no overflow.

2. SRAM clocks
==============

The 1024 x 64 gives ``A_DOUT`` 7.27 to 7.41 ns after ``A_CLK`` at the slow
corner, which the chip's balanced tree cannot absorb. Each SRAM's ``A_CLK``
is therefore taken off before the tree is built and hung afterwards on the
tree net that feeds the clock gate of its DOUT registers. The gate and the
tree below it take about 0.7 ns, so that A_CLK led its registers by 0.63 to
0.77 ns in L1, over the 0.3 to 0.6 ns wanted. One ``sg13g2_dlygate4sd1_1``
beside each ``A_CLK``, chosen from three buffer and delay cells by its lead,
brings it into the window. The flow writes the arrivals to
``reports/4_cts_sram_clocks.rpt``.

The following table gives the lead of each SRAM over its 64 DOUT registers
at the slow corner, from the latest arrivals, in the flow after the tree and
on the sign-off's parasitics of the final layout.

====================================  ================  ================  ==========
SRAM                                  Lead, flow        Lead, sign-off    A_CLK slew
====================================  ================  ================  ==========
``u_wave_b.u_bank_0``                 0.405-0.411 ns    0.425-0.437 ns    0.076 ns
``u_wave_b.u_bank_1``                 0.453-0.462 ns    0.482-0.495 ns    0.076 ns
``u_wave_a.u_bank_0``                 0.437-0.456 ns    0.457-0.487 ns    0.075 ns
``u_wave_a.u_bank_1``                 0.476-0.487 ns    0.496-0.515 ns    0.080 ns
``u_pattern.u_bank_0``                0.430-0.448 ns    0.439-0.467 ns    0.081 ns
``u_seq.u_imem``                      0.404-0.409 ns    0.412-0.423 ns    0.078 ns
====================================  ================  ================  ==========

The sign-off reads the worst SRAM read at +0.492 ns, against +0.485 ns in
the flow:

::

    setup/func/slow_1p08V_125C: 0.49182 ns (at least 0),
         u_core.u_wave_b.u_bank_0.u_macro/A_DOUT[10] to u_core.u_wave_b.gen_dout[0].held_word[10]$_DFF_PN0_/D

The SRAM inputs lose the lead on setup and gain it on hold. On the
sign-off's parasitics their worst setup slack is +5.18 ns (slow) and their
worst hold slack +0.107 ns (fast, ``u_mem.spi_write_data[2]`` into
``A_DIN[2]`` of the instruction SRAM), against +0.069 ns at an SRAM address
pin on the chip.

3. Routed layout
================

Run L4 went on through detailed route, the ECO stage and the final stage.
Detailed routing finished with no router marker and no antenna violation.
The ECO stage inserted 18 buffers and resized 6 cells for slew and
capacitance, put in 1,440 hold buffers and routed the 1,492 touched nets
again, again without a marker. The following table gives the flow's figures,
setup at the slow corner and hold at the worse of both corners.

==============  ===========  ========  ===========  ===========  ===========  ==========  ========
Stage           Utilization  Overflow  WNS core     WNS sample   WNS pat      Hold        Markers
==============  ===========  ========  ===========  ===========  ===========  ==========  ========
global route    55.46 %      0         +0.494 ns    +1.097 ns    +0.829 ns    +0.056 ns   --
detailed route  55.46 %      --        +0.485 ns    +2.303 ns    +0.781 ns    +0.083 ns   0
final           55.75 %      --        +0.485 ns    +2.461 ns    +0.781 ns    +0.109 ns   0
==============  ===========  ========  ===========  ===========  ===========  ==========  ========

The final layout holds 32,359 standard cells without fill, and the output
registers stand 92.7 um (east), 62.0 um (south) and 79.3 um (west) from the
core pins of their pads, as on the chip (89.2, 63.0 and 74.5 um). The
sign-off's slack and electrical items passed (39 and 19 items) with setup
+0.492 ns and hold +0.092 ns:

::

    hold/func/fast_1p32V_m40C: 0.092303 ns (at least 0),
         u_core.u_regs.read_word[28]$_DFFE_PN0P_/Q to u_core.u_bridge.bus_write_data[29]$_DFF_PN0_/SCD
    output_setup/func/fast_1p32V_m40C: 0.63947 ns (at least 0), u_core.u_edge_p.data_out[3]$_DFF_PN0_/Q to pat_data[3]

The CI checks of the placed design (``make ci-flow``) pass, and the bus plan
check passes on the placed and the routed design.

4. Forwarded clocks in step (runs L5 to L8)
===========================================

The SDF latency check of run CS1 failed at the fast corner for one trigger
phase of 40. The cause was a fault of that release's testbench, which
counted each forwarded clock's edges from the trigger pin's edge: DAC B's
clock reached its pin 27 ps after DAC A's, the phase fell between the two
edges, and DAC B's edge of the same ``clk_sample`` edge got a higher index.
The testbench of release 1.6 labels each edge by the ``clk_sample`` edge
that launched it. The trims below stay in the layout and narrow the skew
between the buses at the board. The flow had set the same delay behind
each clock's inverter (1.781 ns at the slow corner), but the three inverters
hang on different leaves of the tree, and on the sign-off's parasitics DAC
B's leaf came 57 ps (slow) and 32 ps (fast) after DAC A's inverter input and
63 and 30 ps after the pattern clock's.

The flow's own estimates could not choose a trim. After placement they read
DAC B 5 ps after DAC A, and the flow's extraction of the routed layout read
it 17 ps before; the sign-off's extraction gives higher resistance and
scales the capacitance by 1.12 (slow) and 0.88 (fast). A trim was therefore
chosen on the sign-off's parasitics of the routed layout (``signoff run
--only parasitics``), with ``make forwarded-clocks`` and a few cell swaps
timed on those parasitics. The following table gives the arrival of the
forwarded rising edge at the pad inputs, late, in ns after clk_sample.

=====  ==========================================  ======================  ======================  ======================
Run    Trim                                        DAC A slow / fast       DAC B slow / fast       Pattern slow / fast
=====  ==========================================  ======================  ======================  ======================
CS1    none                                        9.7388 / 7.4800         9.7954 / 7.5120         9.7324 / 7.4821
L5     buf_1 before the pad, in the tree stage     9.8217 / 7.5125         9.7784 / 7.4996         9.8014 / 7.5075
L6     buf_1 behind the inverter, tree stage       9.8263 / 7.5149         9.7715 / 7.4934         9.8270 / 7.5186
L7     buf_1 behind the inverter, routed database  9.8343 / 7.5203         9.7954 / 7.5120         9.8428 / 7.5267
L8     buf_1 before the pad, routed database       9.8303 / 7.5167         9.7954 / 7.5120         9.8272 / 7.5198
=====  ==========================================  ======================  ======================  ======================

In L5 and L6 the trims went in with the tree, and the repairs and
legalization after it moved DAC B's pin by 17 to 24 ps. In L7 and L8 the
repair stage puts them into the routed database, so that the tree and every
other wire stay as routed and DAC B's pin stays where it was in CS1. A
buf_1 behind the inverter adds 95 to 110 ps (slow) and 40 to 45 ps (fast),
too much; before the pad it adds 92 and 37 ps. A buf_2 or larger before
the pad takes 35 to 50 ps off, since it sharpens the edge into the pad, and
resizing the inverter moves the pin by 10 ps at most. Every cell adds about
2.3 to 2.5 times as much at the slow corner as at the fast, while the
leaves differ by 1.8 to 2.1 times as much, so that no single cell brings
the pins together at both corners. L8 is kept (``forwarded_trims`` in the
derivative's settings): its pins lie 35 ps apart at the slow corner and
8 ps at the fast, against 63 and 32 ps in CS1 and 22 and 7 ps on the chip
of release 1.3 (``make forwarded-clocks`` on its sign-off parasitics).

The SDF latency check passes at both corners on L8, with the pins at
7.579, 7.559 and 7.602 ns (slow) and 3.000, 3.002 and 3.013 ns (fast) after
the first clk_sample edge, against 7.508, 7.559 and 7.527 ns and 2.975,
3.002 and 2.988 ns in CS1 (DAC A, DAC B, pattern). The worst latency is
6.81 clocks (slow) and 6.29 (fast), as before.

5. Open items
=============

In runs L1 to L8 only the slack, electrical and parasitics items of the
sign-off were run. The whole sign-off of L4 is run CS1, and that of L8 run
CS2 (see the derivative's sign-off record).
The free room in the north band west of the spine and in the pattern band
west of FIFO P is unused.
