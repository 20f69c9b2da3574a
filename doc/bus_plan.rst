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
period with the repeaters that the layout adds.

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
Hub (trigger, realignment)  spine, about 1,470        about 1,450 (middle strip channel)
East edge band (DAC A)      2,350 to 2,420            pads from south to north
South edge band (DAC B)     core width                360 to 430
West edge band (pattern)    360 to 430                pads from north to south
North band                  core width                above the north strip
==========================  ========================  ====================================

2. Buses
========

The following table gives each long bus, its planned route and layers, and
its station. The positions are the centres of each register group in the
placed design, as the bus plan check prints them for the run named in the
run table (runs/, run R3).

================  =====  =========================================  ===================  =====================================
Bus               Bits   Route and layers                           Station              Placed (source, station, sink)
================  =====  =========================================  ===================  =====================================
DAC A stream      15     hub east along the middle strip channel,   ``u_edge_a``         1448,1666; 2362,1617; 2397,1406
                         Metal5 over the SRAMs                      station registers
DAC B stream      15     hub down the spine, Metal4 and TopMetal1   ``u_edge_b``         1354,1033; 1410,390; 1397,371
                         across the south strip                     station registers
Pattern stream    16     hub west along the north strip, Metal5     ``u_edge_p``         889,2262; 397,2157; 361,1379
                                                                    station registers
Descriptors A     29     sequencer (north band) down the spine,     ``u_seq`` station    1735,1903; 2109,1760; 1925,1709
                         Metal5 into the DAC A band
Descriptors B     29     sequencer down the spine, TopMetal1        ``u_seq`` station    1735,1903; 2092,1739; 1926,1052
                         over the middle strip
Descriptors P     28     sequencer west along the north band        ``u_seq`` station    1735,1903; 1617,1933; 556,2248
Gain A            24     stream control to the DAC A band           engine settings      1443,2001; 833,1628; 1282,1599
                                                                    station
Gain B            24     stream control down the spine              engine settings      1494,1961; 1731,979; 1135,970
                                                                    station
SPI write data    64     memory port (north band) to all eleven     ``u_mem`` station    1625,2288; 1496,2224; 890,1104
                         SRAMs, TopMetal1 down the spine, Metal5
                         across each strip
SPI read-back     65     DOUT registers of every group to the       ``u_mem`` read       1274,1199; 1457,1934; 1469,2011
                         memory port                                station
Trigger syncs     4      north pads to the hub, down the spine      none                 --
================  =====  =========================================  ===================  =====================================

3. Deviations from the plan
===========================

The following differences from the implementation specification were seen
in the placed design:

* The stream stations stand next to their output registers, not midway.
  The placer keeps the long hop between the hub and the station, which is
  up to 964 um (DAC A), and the sample clock is met with 3.2 ns to spare
  after detailed routing (run R3).
* The output registers stand 64 um (south) to 89 um (east) from their pads,
  not within 50 um, because the 40 um core ring lies between the core and
  the pad cells.
* The descriptor A and B station registers spread over 381 um and 458 um,
  wider than the bus plan check allows (run R3). This stands as a listed
  miss until the floorplan places the stations.
* The spine is 288 um wide, not 200 um, because the first placements at
  200 um overflowed; its edges lie on the global router's grid.

4. Check
========

``make check-bus-plan`` finds each bus's source, station and sink
registers in the placed database and fails when a station's centre lies
more than 200 um outside the box of its source and sinks, or when its
registers spread more than 200 um wider than either end.
``make check-bus-plan-broken`` moves the DAC A station to the west edge and
must see the check fail. The layers of the routed buses are not checked by
this script.
