.. ===========================================================================
.. integration.rst : hand-off views and board and tester integration
.. ===========================================================================

=========================
Integration notes
=========================

Angelica-SEQ is delivered as one GDS with its pad ring and seal ring, for a
QFN-88 package with 86 bonded pads, together with abstract, timing and
parasitic views of the same layout. Four revisions exist, and each has its
own GDS and views. Revision 1 is the layout of the chip's RTL, which
release 1.7 repaired in its SPI write path. Revision 2 adds the register
``SEQ_PC`` and reads ``ID`` 0x41535132 (interface specification, section
5.1); its layout is revision 1's with the ECO's cells added. Revision 3 is
revision 2 with 77 groups of spare cells added and reads the same ``ID``.
Revision 4 adds ``ERRORS.MISSED_TRIGGER`` and reads ``ID`` 0x41535134
(section 5.2); it differs from revision 3 in metal and vias only. The pins,
pads, outline and power grid of every revision are those of revision 1.
The compact derivative is the chip with five 1024x64 SRAMs in place of its
ten 512x64 sample and vector SRAMs, on a 2,670 um die. Its pins, pad order,
package, registers and timing are those of revision 1, and it reads
revision 1's ``ID`` (0x41535131), so software cannot tell the two apart.
Its bond pads stand closer together and its bond wires are longer, as its
own pad list gives. The speed grade ``angelica_seq_fast`` is revision 1
laid out again for a 129.25 MHz core clock and a 110 MHz sample clock, on
the same die, pad ring, package and SRAMs. It reads revision 1's ``ID`` as
well, so only the part marking tells the grades apart. The high time of
``clk_sample`` is bounded on every part, more narrowly on the speed grade
(interface specification, sections 2.1 and 2.5).
Pins, registers and timing limits are defined in the Angelica-SEQ
interface specification, which is cited here by section.

1. Hand-off views
=================

1.1 Views and reports
---------------------

``make handoff`` builds every view and report of revision 1 from its final
database into ``build/angelica_seq/handoff``, and the views of revisions 2
and 4 from their final databases into their own folders. The views of
revision 3 are built by ``make spares-handoff-views``, and each revision's
views are built with its sign-off by ``make signoff``. The files have the
same names in every folder, so a GDS is told by its folder, and by the
``ID`` that the chip reads. The derivative's views are built by ``make
handoff`` too, and by ``make compact-handoff-views`` alone. Its files are
named ``angelica_seq_compact`` in place of ``angelica_seq`` below, while
the top cell of its GDS, LEF, netlist and timing model stays
``angelica_seq``, and its supply reports follow its own sign-off run
(``build/signoff/angelica_seq_compact``). The speed grade's views are built
in the same way, by ``make handoff`` and by ``make fast-handoff-views``
alone, into ``build/angelica_seq_fast/handoff``, with its files named
``angelica_seq_fast``, the same top cell and supply reports from its
sign-off run (``build/signoff/angelica_seq_fast``). They are the same kinds
of file as the chip's, and section 1.4 gives how they differ.

=================  ===========  ============================================  ==========================================
Revision           ``ID``       GDS                                           Views
=================  ===========  ============================================  ==========================================
1 (release 1.1)    0x41535131   ``build/angelica_seq/6_final.gds``            ``build/angelica_seq/handoff``
2 (release 1.2)    0x41535132   ``build/angelica_seq_eco1/6_final.gds``       ``build/angelica_seq_eco1/handoff``
3 (release 1.3)    0x41535132   ``build/angelica_seq_eco2/6_final.gds``       ``build/angelica_seq_eco2/handoff``
4 (release 1.3)    0x41535134   ``build/angelica_seq_eco3/6_final.gds``       ``build/angelica_seq_eco3/handoff``
Compact (1.4)      0x41535131   ``build/angelica_seq_compact/6_final.gds``    ``build/angelica_seq_compact/handoff``
Speed grade        0x41535131   ``build/angelica_seq_fast/6_final.gds``       ``build/angelica_seq_fast/handoff``
=================  ===========  ============================================  ==========================================

Each timing session loads one corner alone
and one mode, because a timing view written with several corners loaded
mixes their delays. The following table gives the files and the make target
that builds each of them.

=================================  ==========================================================  ==================
File                               Content                                                     Target
=================================  ==========================================================  ==================
``angelica_seq.gds``               layout with metal fill and seal ring (``6_final.gds``)      ``handoff-views``
``angelica_seq.lef``               abstract of the die                                         ``handoff-views``
``angelica_seq.v``                 netlist of the final layout                                 ``handoff-views``
``angelica_seq_func.sdc``          functional constraints, common part written in              ``handoff-views``
``angelica_seq_shift.sdc``         scan shift constraints, common part written in              ``handoff-views``
``angelica_seq_CORNER.lib``        timing model of the chip, functional mode                   ``handoff-views``
``angelica_seq_CORNER.spef``       parasitics of the routed nets                               ``handoff-views``
``timing_MODE_CORNER.rpt``         worst setup and hold path of each path group                ``handoff-views``
``ports_MODE_CORNER.rpt``          port budgets against their windows                          ``handoff-views``
``clocks_MODE_CORNER.rpt``         insertion delay and skew of each clock                      ``handoff-views``
``dc_current.rpt``                 DC current of every supply, IR drop of VDD and VSS          ``handoff-supply``
``io_ir.rpt``                      static IR drop of IOVDD and IOVSS                           ``handoff-supply``
=================================  ==========================================================  ==================

CORNER is ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) or ``fast``
(1.32 V, -40 C), the sign-off's three corners, and MODE is ``func`` or
``shift``. The SRAM has no -40 C view, so its -55 C view stands in at the
fast corner. Each report names, in its header, the script that wrote it and
the layout, constraints, parasitics and libraries that it read.

The timing reports read the hand-off SDC and SPEF, which are the sign-off's
constraints with the 10 pF board load on every output. The SPEF holds the
router's extraction of the routed nets. Its capacitance is scaled by 1.12 at
the slow corner and by 0.88 at the fast corner (the SPEF's ``C_UNIT``), as
in the sign-off's parasitics, and the cut resistances are those of the
technology LEF. The 64 nets between each pad and its bond pad carry no wire
and are left out of the SPEF, since the pad cells' timing tables cover them.

1.2 Supply reports
------------------

``dc_current.rpt`` and ``io_ir.rpt`` come from ``make check-dc-current``,
which reads the supply currents of the last whole sign-off run
(``build/signoff/angelica_seq/ir``, or the folder given as
``SIGNOFF_OUT``). ``make handoff-supply`` copies them only when they exist
and are newer than those currents, and otherwise stops with a message that
names the missing or stale report. ``make handoff`` therefore completes only
after a sign-off run and the DC current check. ``make signoff`` runs the
views, the sign-off, the project's checks and then the copy, so that it ends
with a complete folder. ``make handoff-broken`` passes only if the copy
refuses both a missing and a stale report.

To build the views from a copy of a final layout in another folder, pass
``RESULTS_DIR`` and mark the final database and GDS as current, so that make
does not rebuild the layout stages:

.. code-block:: text

   make handoff RESULTS_DIR=DIR -o DIR/6_final.odb -o DIR/6_final.gds

1.3 Agreement with the sign-off
-------------------------------

The hand-off of the final layout of run R4 was built this way and compared
with the whole sign-off run of the same layout. The following table gives
the worst slacks of both.

================================  ============  ============  ==========================
Figure                            Sign-off R4   Hand-off R4   Hand-off with sign-off SPEF
================================  ============  ============  ==========================
Setup slack, func, slow corner    +0.605 ns     +0.548 ns     +0.601 ns
Hold slack, func, slow corner     +0.302 ns     +0.293 ns     +0.301 ns
Setup slack, func, fast corner    +0.654 ns     +0.649 ns     not run
Hold slack, func, fast corner     +0.075 ns     +0.081 ns     +0.075 ns
Setup slack, shift, slow corner   +9.312 ns     +9.300 ns     not run
================================  ============  ============  ==========================

The last column comes from a one-off run of the same session with the
sign-off's SPEF in place of its own, not from a make target. It reproduces
the sign-off's figures to within 4 ps, so the constraints, loads and
libraries agree. The rest of the difference comes from the extraction,
which gives 502 pF of wire capacitance at the typical corner against the
sign-off's 490 pF. On the worst setup path (``u_core.u_edge_p.data_out[2]``
to ``pat_data[2]``) the register output carries 0.222 pF against 0.200 pF at
the slow corner, which accounts for most of the 57 ps. The hand-off views
are therefore slightly pessimistic in setup.

1.4 Speed grade
---------------

The speed grade has the pins, pads, outline, power grid, macros, scan
chains and shift constraints of revision 1. Its views differ from those of
revision 1 in the following items.

===============================  ==============================  ==============================================
Item                             Revision 1                      Speed grade
===============================  ==============================  ==============================================
Functional constraints           ``angelica_seq_func.sdc``       ``angelica_seq_fast_func.sdc``
``clk_core``                     8.5106 ns, setup uncertainty    7.7369 ns, setup uncertainty 0.2321 ns
                                 0.2553 ns
``clk_sample`` and the           10 ns, setup uncertainty        9.0909 ns, setup uncertainty 0.2727 ns
forwarded clocks                 0.30 ns
``clk_sample`` into each         0.5 ns more setup and hold      0.1818 ns more setup and hold uncertainty,
forwarded clock                  uncertainty, for the duty       for the duty cycle of ``clk_sample``
                                 cycle of ``clk_sample``
Crossings, asynchronous pins     8.5106 ns                       7.7369 ns
and ``error``, bound
SRAM clock pins                  on leaves of the ``clk_core``   on a ``clk_core`` tree net above the clock
                                 tree, balanced with the DOUT    gate of the SRAM's DOUT registers, leading
                                 registers                       them by 0.3 to 0.6 ns at the slow corner,
                                                                 where needed through one cell whose name
                                                                 starts with ``sram_clock``
Timing model and reports         at the chip's clocks            at the speed grade's clocks
===============================  ==============================  ==============================================

The layout's report ``reports/4_cts_sram_clocks.rpt`` in
``build/angelica_seq_fast`` gives the tree net, the cell and the lead of
each SRAM. The layout's repair also resizes drivers where the shorter
periods need it (implementation specification, section 12.4), so the
netlist is not that of revision 1, although the function is. The supply
reports carry the output pads at 100 MHz, because the sign-off's workload
runs ``clk_sample`` at 10 ns.

2. Supplies
===========

The core runs from 1.2 V on ``vdd``/``vss`` and the pad ring from 3.3 V on
``iovdd``/``iovss`` (interface specification, section 1.2, which also gives
the supply pads by edge). Every supply pad must be bonded. The core supply
has no internal regulator. The pad list gives each package pin with its pad
and the position of its bond pad on the die.

The release run 1.8-M (runs/signoff.rst) found 203.8 mW on revision 1 over
the window of the testbench's sustained workload, in which all three streams
play, in functional mode at the typical corner. Of that, 171.7 mW is in the
pads, most of it the 10 pF board loads at 3.3 V. The DC current check
of the same run (``dc_current.rpt`` and ``io_ir.rpt`` of its hand-off)
counts each output pad's current from its toggle rate, the 10 pF load and
the pad's internal energy, which all come from IOVDD. The following table
gives the supply currents while the streams play.

=============  =======  ==========================
Supply         Voltage  While the streams play
=============  =======  ==========================
VDD and VSS    1.2 V    26.7 mA (32.1 mW)
IOVDD, IOVSS   3.3 V    52.1 mA (171.7 mW)
=============  =======  ==========================

The core figure is the cells' and SRAMs' power that the sign-off's IR
analysis solved, pads left out. The three forwarded clocks alone draw
about 11 mA from IOVDD whenever ``clk_sample`` runs. The busiest supply pad
(``iovss`` on the west edge) carried 10.0 mA while the streams play in run R4. All
figures are means, and the output edges into 10 pF draw far higher peaks,
which the board's decoupling at each ``iovdd``/``iovss`` pair must supply.
The speed grade at 110 MHz draws about 1.1 times these currents
(estimate, implementation specification, section 12.7).

3. Clocks
=========

``clk_core``, ``clk_sample`` and ``spi_sclk`` come from the board and are
mutually asynchronous, so any source and any phase between them will do.
Their frequencies and the rules for running them are given in the interface
specification, section 2.1. ``clk_core`` and ``clk_sample`` must run
whenever the chip is in use and during every reset. ``spi_sclk`` runs only
inside frames and idles low.

The DACs and the pattern receiver are clocked by the forwarded clocks
``dac_a_clk``, ``dac_b_clk`` and ``pat_clk``, which run at the sample clock
frequency. Each receiver latches on the rising edge of its forwarded clock.
Route each forwarded clock with its data bus and load it like a data pin,
because the window is built from matched pads and loads.

The hand-off of R4 gives the following insertion delays (late mean, from
the clock pin to the register clock pins) and, for the forwarded clocks,
the delay from the falling edge of ``clk_sample`` at its pin to the rising
edge of the forwarded clock at its pin with 10 pF.

============  ===========  ===========  ===========
Clock         Slow         Typical      Fast
============  ===========  ===========  ===========
clk_core      2.43 ns      1.54 ns      1.02 ns
clk_sample    1.82 ns      1.18 ns      0.81 ns
spi_sclk      1.10 ns      0.70 ns      0.46 ns
dac_a_clk     8.33 to      5.31 to      3.75 to
              9.63 ns      6.29 ns      4.54 ns
============  ===========  ===========  ===========

``dac_b_clk`` and ``pat_clk`` lie within 35 ps of ``dac_a_clk``. The
``clocks_func_CORNER.rpt`` reports give the early and late spread and the
skew of each clock.

The speed grade needs a ``clk_sample`` whose high time at the pin lies
between 48% and 52% of its period (interface specification, section 2.5),
because every data window moves with it. Its forwarded clocks stay high for
less time than the chip's, about 2.9 ns at the slow corner at that bound
(estimate, implementation specification, section 12.5), which the DACs and
the pattern receiver must accept. The speed grade's hand-off gives its
insertion delays.

4. Reset and start-up
=====================

The following sequence brings the chip up. The minimum lengths of the chip,
stream and frame resets are those of the interface specification, section
2.2.

1. Apply both supplies and start ``clk_core`` and ``clk_sample``, with
   ``rst_n`` low, ``run`` low, ``spi_cs_n`` high and ``test_mode`` and
   ``scan_en`` low.
2. Hold ``rst_n`` low for at least the chip reset's minimum length with both
   clocks running.
3. Release ``rst_n`` while ``spi_cs_n`` is high, and keep ``spi_cs_n`` high
   for the time that section 2.2 requires before the first frame, because
   the SPI domain leaves its reset at once.
4. Load the instruction memory, the sample and pattern memories and the
   registers over SPI. Read back ``ID`` (section 5) to check the link.
5. Raise ``run``. The program starts at ``START_PC``. Segments that wait
   for a trigger hold the idle values until their trigger arrives.
6. Read ``STATUS`` and ``ERRORS`` as needed. ``error`` goes high on any
   error and stays high until the bit is cleared.

Lowering ``run`` stops all three streams on one sample clock and returns
them to their idle values (section 2.4). The memories keep their contents,
so a program can be started again by raising ``run``.

5. SPI
======

The SPI slave works in mode 0. The frames are given in the interface
specification, section 3.1, and the timing at the pins in section 3.3. The
following table gives the margins that the hand-off of R4 found at the
worst corner, against the constraints of section 3.3 with 10 pF on
``spi_miso``.

==================  ======  ==============================================  =========
Pins                Check   Reached at the pins                             Margin
==================  ======  ==============================================  =========
spi_mosi, spi_cs_n  setup   may change until 45.9 ns after the edge (slow)  15.9 ns
spi_mosi, spi_cs_n  hold    may change from 0.50 ns before the edge (fast)  0.50 ns
spi_miso            setup   valid 7.9 ns after the launching edge (slow)    20.1 ns
spi_miso            hold    held 2.02 ns after the launching edge (fast)    1.02 ns
==================  ======  ==============================================  =========

Each row gives the corner at which the margin is least. The margins are the
slacks of ``ports_func_CORNER.rpt``, where the constraints of section 3.3
count as 0 ns of margin.

6. Outputs and data windows
===========================

Every output drives the board's 10 pF, the load at which the data windows
of the interface specification, section 7.4, hold. The following table gives
the margins of the windows at the pins from the hand-off of R4, the least
over the three corners.

=========  ===========================  ===========================
Bus        Valid before rising edge     Valid after rising edge
=========  ===========================  ===========================
DAC A      5.12 ns (fast), +1.12 ns     2.01 ns (slow), +1.01 ns
DAC B      5.12 ns (fast), +1.12 ns     2.02 ns (slow), +1.02 ns
Pattern    5.05 ns (slow), +0.55 ns     1.94 ns (slow), +0.94 ns
=========  ===========================  ===========================

Each entry gives the window reached, the corner at which it is least and
its margin over the specified window, with the clock uncertainty of the
constraints counted against it. A load other than 10 pF moves the pad delay
and must be timed again from ``angelica_seq_CORNER.lib`` or the SPEF.

7. Triggers
===========

The four trigger inputs are asynchronous and are synchronized inside the
chip. The least trigger width and the latency from a trigger edge to the
first sample are given in the interface specification, section 7.2. The
testbench measured 5.97 sample clocks of latency in the sign-off of R4.

8. Test and scan
================

``test_mode`` and ``scan_en`` must be tied low on a production board. With
both high, every flip-flop except the first stage of each synchronizer
shifts on one of six scan chains, and every asynchronous reset follows
``rst_n`` (interface specification, section 9). The following table gives
the chains of the final layout of R4, as the stitching after global
placement wrote them.

=====  ============  ===========  ============  ======
Chain  Clock         Scan input   Scan output   Flops
=====  ============  ===========  ============  ======
0      clk_core      trig[0]      pat_data[0]   1398
1      clk_core      trig[1]      pat_data[1]   1398
2      clk_core      trig[2]      pat_data[2]   1398
3      clk_core      trig[3]      pat_data[3]   1399
4      clk_sample    spi_mosi     pat_data[4]   780
5      spi_sclk      spi_cs_n     pat_data[5]   181
=====  ============  ===========  ============  ======

In revision 2 the nine ``SEQ_PC`` flip-flops are stitched into chain 2,
which then holds 1,407 flip-flops and is the longest chain. The other chains
are unchanged. Revision 3 keeps the chains of revision 2; its spare
flip-flops are on no chain. In revision 4 chain 3 holds 1,400 flip-flops
and chain 4 holds 782, so chain 2 stays the longest.

All chains shift together on the rising edge of their clocks, which the
tester drives at the shift frequency of section 9, a period of 40 ns. One
load or unload therefore takes 1,399 shift cycles in revision 1, the length
of chain 3, or 56.0 us (1,407 cycles, 56.3 us, in revision 2), and the data of the shorter chains is padded at its start. Note
that capture (``scan_en`` low with ``test_mode`` high) is not a constrained
mode, so neither the sign-off nor these reports time it.

The tester drives each scan input from 5 ns to 20 ns after the rising edge
of its chain's clock at the pins and strobes each scan output 10 ns before
the next edge, with 10 pF on every output. The hand-off of R4 found these
margins against that window, the least over the three corners.

=====================  ===================  ==================
Pins                   Setup                Hold
=====================  ===================  ==================
Scan inputs            +16.6 ns (slow)      +3.76 ns (slow)
Scan outputs           +18.8 ns (slow)      +2.61 ns (fast)
=====================  ===================  ==================

The worst shift-mode paths inside the chip are in ``timing_shift_CORNER.rpt``
(hold +0.081 ns at the fast corner, setup +9.22 ns at the fast corner).

9. Spare cells and later changes in metal
=========================================

Revisions 3 and 4 carry 77 groups of spare cells, placed on a 200 um grid
over the core and beside registers that the grid leaves more than 250 um
away (implementation specification, section 9). Each group holds two scan
flip-flops with reset, four NAND2, two NOR2, two inverters, a 2:1
multiplexer, an AOI21, an OAI21 and a buffer, with three tie-low and two
tie-high cells that hold every input. A spare is named
``spare_GROUP_KIND_N``, and ``spare_cells.tsv`` in the build folder of
revision 3 lists every spare with its master and place.
``spare_use.tsv`` in the folder of revision 4 lists the 22 spares that
revision 4 uses; every other spare is free for the next change.

A later change in metal starts from the final database of revision 4 and
follows the connection script of revision 4 (``eco/missed_trigger``). Its
table names each gate of the change, the spare kind that realizes it and
the nets it reads, and the script takes the free spare of that kind
nearest to the cells it connects to. A spare input leaves its tie net when
it takes its source, and a pin that turns constant takes a tie-low or
tie-high net of a nearby group with a load to spare. A new flip-flop takes
its clock from a leaf of its domain's free-running tree with a load to
spare, never from behind a clock gate, its reset from the domain's chip
reset tree after the test-mode selection, and its scan enable from the scan
enable tree, and it joins the nearest link of a chain of its own clock.
Only the nets whose pins changed are routed again, and antenna repair,
which would add diodes, is not allowed. A spare buffer can repair a slow or
a hold-critical net in metal alone.
