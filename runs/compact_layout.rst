.. ===========================================================================
.. compact_layout.rst : runs L1 to L4, layout of the compact derivative
.. ===========================================================================

===================================================
Runs L1 to L4: layout of the compact derivative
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

4. Open items
=============

Only the slack and electrical items of the sign-off were run. Its layout
checks (DRC, LVS, antennas on the GDS, grid, IR drop, power, clocks) and its
function checks have not been run on this layout, and the hand-off views
were not built in these runs.
The free room in the north band west of the spine and in the pattern band
west of FIFO P is unused.
