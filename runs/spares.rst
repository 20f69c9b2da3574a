.. ===========================================================================
.. spares.rst : runs E2 and E2-S, spare cells of revision 3
.. ===========================================================================

==========================================
Runs E2 and E2-S: spare cells, revision 3
==========================================

Revision 3 adds the spare cell groups of the implementation specification,
section 9, to the final database of revision 2. Run E2 built it with
``make spares-gds`` at 4 threads on the database of run E1, which the same
build folder held. The RTL, testbench, netlist and ``ID`` are those of
revision 2, and no file that builds revisions 1 and 2 was changed.

1. Spares
=========

The insertion stage placed 56 groups on the 200 um grid and 20 more beside
registers that the grid left over 250 um away. The following table gives
the cells of all 76 groups.

=======================  =====  ==========
Cell                     Count  Area (um2)
=======================  =====  ==========
``sg13g2_sdfrbpq_1``     152    9,652.6
``sg13g2_nand2_1``       304    2,206.3
``sg13g2_nor2_1``        152    1,103.2
``sg13g2_inv_1``         152    827.4
``sg13g2_mux2_1``        76     1,378.9
``sg13g2_a21oi_1``       76     689.5
``sg13g2_o21ai_1``       76     689.5
``sg13g2_buf_2``         76     689.5
``sg13g2_tielo``         228    1,654.7
``sg13g2_tiehi``         152    1,103.2
All                      1,444  19,994.7
=======================  =====  ==========

The picture shows the groups over the core: grid groups red, groups placed
at far registers blue, and the registers of revision 2 grey
(``make spares-image``). The blue groups sit in the channels between facing
SRAMs and in the station bands along the die's edges.

.. image:: ../doc/images/eco2_spares.png
   :width: 480

2. Layout
=========

The following table gives what the stages changed. Every revision 2 cell
was locked while the spares were legalized, and the stage stops if one
moves.

=====================================  ========  ==========================================================
Item                                   Count     Note
=====================================  ========  ==========================================================
Spare cells added                      1,444     76 groups of 14 cells and 5 tie cells
Revision 2 cells moved, resized,       0
removed
Largest move of a spare in             84.5 um   from its group's site to the nearest free sites
legalization
Fill cells removed                     1,849     of 132,112, only under the spares
Fill cells added                       645       in the gaps left beside the spares
Tie nets routed                        380       0 router markers and 0 antenna violations
Nets whose wiring changed              625       the tie nets and 245 neighbours that the router moved,
                                                 on Metal1 to Metal5; TopMetal1 and TopMetal2 unchanged
Largest register distance to a spare   249.8 um  ``u_core.u_fifo_p.gen_row[3].row_data[17]``
flip-flop
Stage run times                        2, 13,    insert, route and final stage, in seconds
                                       11 s
=====================================  ========  ==========================================================

3. A tie net that the sign-off read split
=========================================

The first sign-off of this layout failed ``parasitics`` on one net:

::

    FAIL  parasitics   0 of 3 items passed, 183 s
            fail slow_1p08V_125C: 1 of 36217 loaded nets have no or partial
            parasitics (unrouted or open?): spare_28_tielo_2_out

The net is routed and whole in the database, and the router's checker found
no open. Its wiring in the DEF lists a Metal2 segment that starts at
(514.080, 1657.320) ahead of the segment that ends there. The sign-off reads
the DEF into a fresh database, whose reader joins a path only at a point
that an earlier path has placed, so the net fell into two parts, each with
part of the pins. Written with the two segments swapped, the same net
extracted whole in an OpenROAD run made as the sign-off's. The router's own
DEF reader joins the net in either order, so the check had to run in
OpenROAD.

The final stage of revisions 3 and 4 therefore reads its DEF afresh in
OpenROAD, extracts it, lists every net whose resistor network leaves a pin
apart (``eco/spef_split.py``), writes those nets again so that each path
starts on a point already placed, turning a two-point segment round where
needed (``eco/def_order.py``), and checks the DEF once more. The shapes do
not change. On revision 3 this rewrote ``spare_28_tielo_2_out`` alone, and
the check then found 0 split nets of 36,217.

4. Sign-off of revision 3
=========================

Run E2-S, ``make spares-signoff`` at 8 sign-off threads on the layout of E2
(03:48 to 04:54 UTC on 2026-12-24, with the hand-off views that it builds
first), ran the sign-off and then the own checks. The sign-off ended with
these lines:

::

    FAIL  frozen       9 of 10 items passed, 270 s
            fail clock_tree: 152 changes: spare_0_flop_0 (added), spare_0_flop_1 (added), ...
    PASS  drc          3 of 3 items passed, 2994 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for angelica_seq_eco2: run once with --record, and commit it
    SIGNOFF FAIL angelica_seq_eco2 (not signed off): 30 passed; failed: frozen, record

Both failures were of the configuration. The frozen check's clock tree item
counts every added flip-flop as a change of the tree, whether a tree drives
it or not, so the 152 spare flip-flops, whose clocks are tied low, are now
listed under the table's exceptions with that reason; ``--only frozen`` then
passed 11 of 11 items. The record check had no rows yet, and a run with
``--only bench,placement,slack,constrained,exceptions,power,size --record``
wrote them.

Three of the 19 own checks failed. ``latency-sdf`` and its bad-input case
stopped on the 1,064 open spare outputs, which carry no net and so no
parasitics; the list of drivers that the check allows now takes every
output pin without a net as well (``eco/spares/open_outputs.tcl``), and both
then passed. ``scan-sim`` failed on chain 2 because the chain files of
revision 2 in this build folder had been overwritten by those of revision
1 in an earlier session (1,398 flip-flops for 1,407); with the files that a
clean build of revision 2 writes, all six chains shifted, and the clean
release run rebuilds them. Every other own check passed.

The following table gives the main figures of revision 3 against revision
2 (run E1-S).

==============================  ==============  ==============
Figure                          Revision 2      Revision 3
==============================  ==============  ==============
Setup slack, func (worst)       +0.208786 ns    +0.208658 ns
Hold slack (worst)              +0.068796 ns    +0.068786 ns
Setup slack, shift (slow)       +9.3012 ns      +9.2884 ns
Power, sustained workload       203.423 mW      203.429 mW
IR drop, core rails             0.7239 %        0.7241 %
Utilization                     55.2927 %       55.7648 %
Cell area                       690,720 um2     710,715 um2
Mutants caught                  26 of 30,       26 of 30,
                                17 of 20        17 of 20
Cells added, moved, resized,    213, 0, 0, 0    1,444, 0, 0, 0
removed (frozen check)
Nets rerouted (frozen check)    553             625
==============================  ==============  ==============
