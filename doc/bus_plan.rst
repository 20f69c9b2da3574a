.. ===========================================================================
.. bus_plan.rst : long buses, their routes, layers and stations
.. ===========================================================================

=========================
Bus plan
=========================

The long buses of Angelica-SEQ cross a core that the SRAM strips mostly
fill. The SRAMs block Metal1 to Metal4, so a bus that crosses a strip runs
on Metal5 (horizontal) or TopMetal1 (vertical) above it, and on Metal2 to
Metal4 only in the channels, the bands and the spine. Each bus has one
register station, which splits it into two hops that each fit in one clock
period with the repeaters that the layout adds. The floorplan places every
station in a region of its own.

All figures below come from run R5 of the run table, the flow of the
commit that added the station regions, unless another run is named.

1. Floorplan coordinates
========================

All coordinates are in um from the die's lower left corner, on the 2,780 um
die of the implementation specification, section 5. The core spans 360 to
2,420 um in both directions. The following table gives the areas that the
buses connect.

==========================  ========================  ====================================
Area                        x                         y
==========================  ========================  ====================================
Spine                       1,246 to 1,534            core height
Hub (trigger decision)      spine                     1,086 to 1,276
Realignment heads           FIFO regions, across the  DAC B 936 to 1,086, DAC A 1,567 to
                            spine (pattern: 611 to    1,717, pattern north band
                            1,246)
East edge band (DAC A)      2,350 to 2,420            pads from south to north
South edge band (DAC B)     core width                363 to 433
West edge band (pattern)    360 to 430                pads from north to south
North band                  core width                2,199 to 2,419
==========================  ========================  ====================================

2. Stations
===========

Each station is a region of the floorplan that holds the station registers
of one bus and nothing else. Its members are found by the name pattern of
the station registers, and its area is their cell area over the placement
density of 0.60, each register counted at its scan flop's size. The box is
cut out of the region of the unit around it. The following table gives the
boxes of run R5.

================  ==================================  ====  ==============================  ============================
Bus               Station registers                   Bits  Box (x0, y0, x1, y1)            Site
================  ==================================  ====  ==============================  ============================
DAC A stream      ``u_edge_a/station``                15    2350, 1474, 2385, 1523          east band, inner half
DAC B stream      ``u_edge_b/station``                15    1344, 405, 1424, 427            south band, inner half
Pattern stream    ``u_edge_p/station``                16    395, 1580, 430, 1629            west band, inner half
Descriptors A     ``u_seq/station_a``                 29    2009, 1716, 2089, 1758          sequencer slot, south edge
Descriptors B     ``u_seq/station_b``                 29    2089, 1716, 2169, 1758          sequencer slot, south edge
Descriptors P     ``u_seq/station_p``                 28    1534, 1939, 1614, 1977          north channel, spine end
Gain A            ``u_wave_a/gain_station``           24    1350, 1535, 1430, 1567          spine, middle strip, top
Gain B            ``u_wave_b/gain_station``           24    1350, 1278, 1430, 1312          spine, middle strip, bottom
SPI write data    ``u_mem/spi_write_data``            64    1534, 2200, 1614, 2287          north band, west end of
                                                                                            the control region
SPI read-back     ``u_mem/read_station``              65    1350, 1380, 1430, 1467          spine, middle strip, centre
================  ==================================  ====  ==============================  ============================

The sites follow these rules:

* A stream station stands in the inner half of its edge band, so that the
  outer half stays free for the output registers in front of the pads. Its
  place along the band is where the longer of its two hops, from the centre
  of the stream's FIFO region and to the farthest output pad, is shortest
  (section 3).
* A descriptor station stands at the edge of the sequencer nearest its
  engine, because its input comes through the queue's read mux and its
  output also feeds back into that mux. Its long hop is the one to the
  engine.
* The gain stations stand at the two ends of the free stretch of the spine
  beside the middle strip, each next to its band, and feed the lanes on
  both sides of the spine.
* The read-back station stands in the same stretch, between the gain
  stations, where its hops from the channels of all three strips and up to
  the memory port are about equal.
* The SPI write station stands beside the SPI bridge at the west end of the
  control region, and its trunk runs down the spine to the buffers at the
  spine end of every channel. In the spine below the north band it left one
  to four gcell edges over capacity at the corner of the instruction SRAM.

3. Stream station position
==========================

The output registers of each stream follow their pads along the whole edge,
about 1,950 um, so the second hop is at least half that span wherever the
station stands. A station midway between the hub and the centre of the
output registers lengthens the longest hop rather than halving it: for
DAC A it would lie over the middle strip, and its nearest free site, in the
DAC A band at x of about 1,920 um, leaves about 1,680 um to the southern
pads. On the edge band the longer hop is 1,000 to 1,200 um for every
stream.

Timing does not decide the site. The hop paths of run R5 at the slow corner
(1.08 V, 125 C, flow parasitics) and at the fast corner (1.32 V, -40 C) are
given in the following table. Each hop is driven by the launching register
and at most one ``sg13g2_buf_1``, which is all that the repair adds at
these margins.

============================  =========  ==============  ============  ============
Hop, worst bit                Wire       Delay, slow     Setup slack   Hold slack
                                         (fast)          slow          fast
============================  =========  ==============  ============  ============
Hub to DAC A station          1,069 um   1.55 (0.62) ns  +7.46 ns      +0.48 ns
Hub to DAC B station          613 um     0.74 (0.31) ns  +8.40 ns      +0.27 ns
Hub to pattern station        1,126 um   1.45 (0.60) ns  +7.60 ns      +0.32 ns
DAC A station to register     1,129 um   1.06 ns         +8.10 ns      +0.19 ns
DAC B station to register     1,045 um   0.90 ns         +8.17 ns      +0.22 ns
Pattern station to register   1,266 um   1.22 ns         +7.85 ns      +0.19 ns
============================  =========  ==============  ============  ============

The delay runs from the launching clock pin to the D pin, so a hop costs
1.0 to 1.5 ns per mm at the slow corner and 0.5 to 0.6 ns per mm at the
fast corner, clock to output included. The hop's budget in the 10 ns sample
period is 10 - 0.30 (uncertainty) - 0.36 (setup) - 0.25 (the station's clock
leaf ahead of the hub's) = 9.1 ns, enough for about 6 mm of wire at the
slow corner. The longest Manhattan way across the
core is 4.1 mm, so setup never limits the site. Hold is the closer margin,
and its worst case is the bit whose output register stands next to the
station, where the wire is shortest. The edge band therefore keeps the
stations, and the site along it only shortens the longer hop.

4. Buses as placed
==================

The following table gives each long bus with its station and the centres
of its register groups in the placed design of run R5, as the bus plan
check prints them, and the distances between these centres.

================  =====  ====================  ==================  ==================  ==================  ==========  ==========
Bus               Bits   Station               Source              Station             Sink                To station  To sink
================  =====  ====================  ==================  ==================  ==================  ==========  ==========
DAC A stream      15     ``u_edge_a``          1459, 1645          2358, 1499          2397, 1406          1,044       132
DAC B stream      15     ``u_edge_b``          1347, 974           1376, 415           1396, 371           588         63
Pattern stream    16     ``u_edge_p``          857, 2274           404, 1603           361, 1379           1,124       267
Descriptors A     29     ``u_seq``             1815, 1944          2041, 1736          2007, 1702          433         68
Descriptors B     29     ``u_seq``             1815, 1944          2122, 1737          2024, 1054          513         781
Descriptors P     28     ``u_seq``             1815, 1944          1574, 1956          555, 2257           253         1,320
Gain A            24     engine settings       1442, 2081          1382, 1549          1305, 1590          592         118
Gain B            24     engine settings       1473, 2080          1384, 1291          1167, 966           878         542
SPI write data    64     ``u_mem``             1691, 2272          1566, 2247          890, 1104           150         1,819
SPI read-back     65     ``u_mem`` read        1278, 1199          1382, 1422          1437, 1859          328         491
Trigger syncs     4      none                  north pads          --                  hub                 --          --
================  =====  ====================  ==================  ==================  ==================  ==========  ==========

The station registers of every bus now stand within 83 um of each other.
The following table compares their spread, the larger side of the box of
their placed origins, with run R4, where only the units had regions.

================  =========  =========
Bus               R4         R5
================  =========  =========
DAC A stream      189 um     42 um
DAC B stream      274 um     63 um
Pattern stream    514 um     38 um
Descriptors A     381 um     63 um
Descriptors B     458 um     63 um
Descriptors P     201 um     45 um
Gain A            105 um     63 um
Gain B            1,092 um   63 um
SPI write data    302 um     72 um
SPI read-back     1,008 um   83 um
================  =========  =========

5. Buses as routed
==================

The wires of a bus are the nets on its station's D and Q pins, followed
through buffers, inverters and delay cells to the gates on either side,
and for the trigger syncs the nets from the pads to the first synchronizer
stage. The following table gives their length and the share of each layer
in the final layout of run R5, and the part that lies over an SRAM with
its layers.

================  =========  ======  ======  ======  ======  =========  ==============================
Bus               Wire       Metal2  Metal3  Metal4  Metal5  TopMetal1  Over the SRAMs
================  =========  ======  ======  ======  ======  =========  ==============================
DAC A stream      25.6 mm    11 %    7 %     34 %    48 %    0 %        516 um, 92 % Metal5
DAC B stream      19.0 mm    7 %     30 %    43 %    20 %    --         none
Pattern stream    28.4 mm    5 %     5 %     64 %    24 %    2 %        189 um, TopMetal1
Descriptors A     5.3 mm     33 %    44 %    17 %    7 %     --         none
Descriptors B     30.2 mm    3 %     9 %     19 %    25 %    45 %       10.8 mm, 75 % TopMetal1
Descriptors P     40.7 mm    3 %     11 %    15 %    63 %    8 %        3.1 mm, 87 % TopMetal1
Gain A            60.2 mm    4 %     19 %    10 %    66 %    1 %        1.8 mm, 95 % Metal5
Gain B            83.1 mm    3 %     11 %    20 %    62 %    3 %        3.4 mm, 69 % Metal5
SPI write data    381.1 mm   8 %     21 %    27 %    40 %    4 %        4.6 mm, 92 % TopMetal1
SPI read-back     60.1 mm    9 %     9 %     74 %    6 %     2 %        none
Trigger syncs     8.3 mm     9 %     4 %     51 %    36 %    0 %        none
================  =========  ======  ======  ======  ======  =========  ==============================

The stations and the layer shares give the routes. The DAC A and pattern
buses run to their edge bands mostly on Metal5 and along them on Metal4 to
the output registers. DAC B has no wire over an SRAM, so it runs down the
spine past the south strip and along the south band. Descriptors A stays
between the sequencer slot and the DAC A band below it. Descriptors B
crosses the middle strip to the DAC B band, mostly on TopMetal1, and
descriptors P crosses the upper pattern SRAM into the north band on
TopMetal1. The gain buses reach the lanes on both sides of the spine
mostly on Metal5. The SPI write data runs from the control region to the
buffers at the spine end of every channel, and its figure includes the
buffer trees and hold buffers in front of the SRAM pins. The read-back and
the trigger syncs have no wire over an SRAM and run in the spine, mostly
on Metal4.

No bus has wire on TopMetal2, and every wire over an SRAM is on Metal5 or
TopMetal1.

6. Deviations from the plan
===========================

The following differences from the implementation specification remain:

* The spine is 288 um wide, not 200 um, because the first placements at
  200 um overflowed. Its edges lie on the global router's grid.
* The read-back station in its own region costs setup slack on the read
  select path (from ``dout_loaded`` through the memory port's read mux to
  ``read_station``). The sign-off timing of run R5 gives +0.211 ns there at
  the slow corner, the worst of the chip, against +0.667 ns in run R4, where
  its registers spread over 1,008 um. The middle spine was the best of the
  sites tried: the top of the north spine gave +0.135 ns and its middle
  +0.090 ns, and taking the last two levels of the read mux into the region
  gave +0.177 ns and 52 overflowing tracks.
* With the stations in place, the worst path of the sample clock, the FIFO
  underrun logic into the realignment heads, went from +3.22 ns (run R4) to
  +0.86 ns at the slow corner in the flow's figures (+0.33 ns at sign-off).

7. Checks
=========

``make check-bus-plan`` runs both parts of the check and fails if either
fails. ``make check-bus-placed`` reads the placed database
(``BUS_PLAN_DB``, ``3_place.odb`` unless set), finds each bus's source,
station and sink registers and fails when a station's centre lies more than
200 um outside the box of its source and sinks, or when its registers
spread more than 200 um wider than either end.

``make check-bus-routes`` reads the routed DEF (``BUS_PLAN_DEF``,
``6_final.def`` unless set), prints the table of section 5 for each bus
and fails on any of these:

* a wire of the bus on a layer above TopMetal1;
* a wire over an SRAM on Metal1 to Metal4, more than 1 um inside the macro
  edge (the SRAM pins lie within 0.26 um of it);
* a run over an SRAM off the planned direction (vertical on Metal5,
  horizontal on TopMetal1) longer than five gcells, 36 um, since the
  router's own jogs there reach about 24 um;
* a station pattern that finds no register, or a bus net without wire.

``make check-bus-plan-broken`` passes only if the placed part refuses the
DAC A station moved to the west edge (``tests/cases/move_station.tcl``) and
the routed part refuses a copy of the final DEF in which the Metal5 and
TopMetal1 wires of the nets on the descriptor B station lie on Metal4
(``tests/cases/lower_bus.py``). On run R5 the routed part gave this line:

::

    FAIL descriptors_b: 284 runs over the SRAMs off the planned layers (10481.9 um on Metal4),
         worst 378.7 um vertical on Metal4 at 2128.7,1073.1 (u_core._2102_)
