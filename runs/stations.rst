.. ===========================================================================
.. stations.rst : run R5, bus stations placed by the floorplan
.. ===========================================================================

=================================
Bus stations in regions (R5)
=================================

Cause
=====

In run R4 the placer put the descriptor A and B station registers over 381
and 458 um, wider than the bus plan check allows, and the gain B station over
1,092 um. The stream stations stood beside their output registers, which
left a hop of 964 um from the hub to the DAC A station.

Fix
===

The floorplan of commit f4279cc gives every station of the bus table in the
chip's setup its own region. The members are found by their register names,
and each region's area is the registers' area at scan flop size over a
placement density of 0.60. The stream stations stay in the inner half of
their edge band, at the point where the longer of their two hops is
shortest, since the output registers span the whole edge. The descriptor
stations sit at the sequencer's edge, the gain and read-back stations in the
spine beside the middle strip, and the SPI write station at the west end of
the control region. The derivation of each site stands in the bus plan and
in the implementation specification, sections 5.4 and 5.5.

Results
=======

The flow and the sign-off's slack, electrical and routing checks ran on the
final layout of the new floorplan. The following table compares it with run
R4.

=============================================  =====================  =====================
Figure                                         R4                     R5
=============================================  =====================  =====================
Descriptor A and B station spread              381 and 458 um         63 and 63 um
Largest station spread                         1,092 um (gain B)      83 um
DAC A hops, hub to station to registers        964 and 245 um         1,044 and 132 um
Pattern hops                                   597 and 814 um         1,124 and 267 um
DAC B hops                                     699 and 32 um          588 and 63 um
Setup, sign-off, func, slow corner             +0.605 ns              +0.211 ns
Hold, sign-off, func, fast corner              +0.075 ns              +0.069 ns
Global route overflow, router markers          0, 0                   0, 0
Utilization                                    55.91 %                55.24 %
=============================================  =====================  =====================

The worst setup path is now the read-back station's input, from the DOUT
load flag of wave engine A to ``u_mem.read_station[57]``, which the region
in the spine moves away from the engine. Other sites for that station were
tried and were worse: the top of the north spine (+0.135 ns), the middle of
the north spine (+0.090 ns), and the read mux inside the region (+0.177 ns,
with 52 overflowing tracks). The sample clock's worst path, from the
underrun logic into the realignment heads, fell from +3.22 to +0.86 ns at
the flow's own timing because placement moved that logic.

The bus plan check passes at placement and on the routed DEF, and refuses a
moved station and a bus moved onto Metal4. Several station layouts that
were tried left 1 to 4 overflowing tracks near the north spine, so the
routing margin there is thin.
