.. ===========================================================================
.. eco3.rst : runs E3 and E3-S, revision 4 in metal only
.. ===========================================================================

==============================================
Runs E3 and E3-S: missed trigger flag in metal
==============================================

Revision 4 adds ``ERRORS.MISSED_TRIGGER`` and ``ID`` 0x41535134 (interface
specification, section 5.2; implementation specification, section 10) on
the spares of revision 3, in metal and vias only. Run E3 built it with
``make mt-gds`` at 4 threads on the final database of run E2. No file that
builds revisions 1 to 3 was changed.

1. Netlist comparison
=====================

The copy with the patches of revisions 2 and 4 was synthesized with the
project's script into 23,824 cells. The equivalence job against the netlist
of revision 2, with paired registers, left no point undecided and found the
ten changed register inputs that the patch expects: the data inputs of
``read_word[1]``, ``read_word[2]``, ``read_word[6]`` and ``error_flag``, and
the data and reset inputs of the three new registers ``missed_pending``,
``missed_flag_hold`` and ``errors[6]``. Every other register input was
proved unchanged.

2. Spares used
==============

The connection script realized these inputs on 22 spares of five groups,
each taken nearest to the cells it connects to. The following table gives
each gate of the patch, its spare and its place
(``build/angelica_seq_eco3/spare_use.tsv``).

================  =====  ====================  ==================  ======================================
Gate              Kind   Spare                 Place (um)          Function
================  =====  ====================  ==================  ======================================
copy              MUX2   ``spare_39_mux2_0``   1510.6, 1859.8      copy strobe of the missed count
copy_n            INV    ``spare_39_inv_1``    1506.7, 1856.0
event_n           NAND2  ``spare_27_nand2_0``  1493.8, 1462.9      missed event, from the trigger unit
keep_n            NAND2  ``spare_39_nand2_1``  1491.8, 1859.8      ``missed_pending`` next state
pending_next      NAND2  ``spare_33_nand2_0``  1491.4, 1659.4
flag_next         MUX2   ``spare_38_mux2_0``   1308.0, 1859.8      ``missed_flag_hold`` next state
sync_n            INV    ``spare_39_inv_0``    1505.8, 1863.5      copy arrival in the core domain
arrival           MUX2   ``spare_45_mux2_0``   1508.2, 2060.1
set_n             NAND2  ``spare_39_nand2_2``  1497.6, 1863.5      ``errors[6]`` next state
clear_n           NAND2  ``spare_52_nand2_3``  1699.7, 2264.2
hold_n            NAND2  ``spare_52_nand2_1``  1695.8, 2260.4
error_next        NAND2  ``spare_45_nand2_3``  1502.9, 2060.1
flag_any_n        NOR2   ``spare_45_nor2_1``   1503.4, 2063.9      ``error_flag`` next state
flag_any          INV    ``spare_52_inv_1``    1707.4, 2252.9
read_n            NAND2  ``spare_52_nand2_0``  1692.0, 2260.4      read-back of bit 6
strobe_n          NAND2  ``spare_53_nand2_0``  1893.6, 2260.4
read_6            OAI21  ``spare_52_oai21_0``  1715.0, 2252.9
id_n              NAND2  ``spare_52_nand2_2``  1695.4, 2264.2      ``ID`` bit 2
read_2            OAI21  ``spare_53_oai21_0``  1919.0, 2256.7
pending           flop   ``spare_39_flop_0``   1460.2, 1867.3      ``missed_pending``, chain 4
flag_hold         flop   ``spare_39_flop_1``   1474.6, 1852.2      ``missed_flag_hold``, chain 4
missed_trigger    flop   ``spare_52_flop_1``   1689.1, 2237.8      ``errors[6]``, chain 3
================  =====  ====================  ==================  ======================================

``ID`` bit 1 took no spare: the offset 0 term of its read mux
(``eco1_u_core.u_regs._0748_``, pin A1) moved to the tie-low net of group
52. The two OAI21 gates drive the data inputs of ``read_word[2]`` and
``read_word[6]`` in place of the inverters that did, which stay in place
with no load, so the read path keeps its depth.

The flip-flops take their clocks from leaves of the free-running
``clk_sample`` and ``clk_core`` trees 32.0, 9.6 and 21.6 um away, their
resets from the chip reset trees of their domains after the test-mode
selection, and their scan enables from the scan enable tree. The two
sample-domain flags joined chain 4 (782 flip-flops) and ``errors[6]`` chain 3
(1,400). The map shows the spares used in red with their gate names, the
cells of revision 3 on their nets in blue and the free spares in pink
(``make mt-image``): the register file's group at the top, the stream
control's in the middle, and the missed event tap near the trigger unit
below.

.. image:: ../doc/images/eco3_area.png
   :width: 480

3. Metal change
===============

The following table gives what the stages changed.

=====================================  ========  ==========================================================
Item                                   Count     Note
=====================================  ========  ==========================================================
Cells added, removed, moved, resized   0         fill included; the stage stops if any cell differs
Spares used                            22        of 1,444; 3 flip-flops, 19 gates
Pins of revision 3 moved               4         three data inputs and the tie of ``ID`` bit 1
Nets whose pins changed                71        rerouted (incremental global route, detailed route)
Nets whose wiring changed              178       the 71 and neighbours that the router moved
Router markers, antenna violations     0, 0      antenna repair is not allowed, since it adds diodes
Split nets in the DEF read afresh      0         after the tie net of revision 3 was written in joining order
Stage run times                        1, 14,    connect, route and final stage, in seconds
                                       10 s
=====================================  ========  ==========================================================

The layer comparison of the final DEF against revision 3
(``reports/layers.txt``) gives the nets whose wiring changed on each layer:
75 on Metal1, 108 on Metal2, 124 on Metal3, 105 on Metal4, 102 on Metal5
and 60 on TopMetal1, with 75, 102, 82, 76 and 60 on Via1 to TopVia1.
TopMetal2 and TopVia2 are unchanged, as are all base layers.

4. Worst paths through the spares
=================================

The following table gives the worst paths through the spares of the
change, timed with the flow's constraints on the parasitics that the
sign-off extracted from this layout (``make mt-paths``): setup at the slow
corner, hold at the fast corner.

=====  ========================================  ========================================  ==========
Check  Startpoint                                Endpoint                                  Slack (ns)
=====  ========================================  ========================================  ==========
setup  ``u_core.u_bridge.bus_address[3]``        ``u_core.u_regs.read_word[6]``            +0.956
setup  ``u_core.u_bridge.captured``              ``u_core.u_regs.error_flag``              +0.995
setup  ``u_core.u_bridge.bus_address[3]``        ``u_core.u_regs.read_word[2]``            +1.331
setup  ``u_core.u_bridge.captured``              ``spare_52_flop_1`` (``errors[6]``)       +2.929
setup  ``u_hub.u_realign_p.head_trig[0]``        ``spare_39_flop_0`` (``missed_pending``)  +4.100
setup  ``spare_39_flop_1`` (``clk_sample``)      ``u_core.u_regs.error_flag``, crossing    +4.211
hold   ``spare_52_flop_1``                       ``u_core.u_regs.cfg_offset_a[0]``, scan   +0.189
hold   ``spare_39_flop_1``                       ``u_core.u_stream.smp_soft_trigger``,     +0.221
                                                 scan
hold   ``spare_39_flop_0``                       ``u_core.u_stream.missed_hold[13]``,      +0.224
                                                 scan
hold   ``spare_52_flop_1``                       ``u_core.u_regs.read_word[6]``            +0.307
=====  ========================================  ========================================  ==========

5. Sign-off of revision 4
=========================

Run E3-S, ``make mt-signoff SIGNOFF_ARGS=--record`` at 8 sign-off threads on
the layout of E3 (04:21 to 05:20 UTC on 2026-12-24), ended its sign-off
with these lines:

::

    PASS  frozen       10 of 10 items passed, 365 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  gatesim      24 of 24 items passed, 837 s
    PASS  mutants      2 of 2 items passed, 1266 s
    PASS  lvs          23 of 23 items passed, 1971 s
    PASS  drc          3 of 3 items passed, 3232 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 193 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS angelica_seq_eco3: 31 passed; not applicable: rebuilt, levels, record

The frozen check kept ports, pins, pin order, outline, placement, base
layers and the clock tree, but for the three spare flip-flops, and found no
cell added, removed, moved or resized; ``equiv`` proved the layout's
netlist equal to the patched netlist, and ``rtl`` to the patched RTL. The
fault ``missed_trigger_saturated`` failed the bench, as did the two faults
of revision 2. An earlier run of the layout checks alone (``--only``) had
failed ``crossings``, because the configuration named ``missed_flag_hold``
by its netlist name while the layout holds it as ``spare_39_flop_1``; the
qualified crossing entry now names the spare.

The following table gives the main figures before the change (revision 3,
run E2-S) and after it (E3-S).

==============================  ==============  ==============
Figure                          Revision 3      Revision 4
==============================  ==============  ==============
Setup slack, func (worst)       +0.208658 ns    +0.207510 ns
Hold slack (worst)              +0.068786 ns    +0.068786 ns
Setup slack, shift (slow)       +9.2884 ns      +9.2803 ns
Power, sustained workload       203.429 mW      203.460 mW
IR drop, core rails             0.7241 %        0.7243 %
Utilization                     55.7648 %       55.7648 %
Wire length                     3,484,091 um    3,490,113 um
Cells of the synthesis          23,683          23,824
Mutants caught                  26 of 30,       26 of 30,
                                17 of 20        17 of 20
Cells added, moved, resized,    1,444, 0, 0, 0  0, 0, 0, 0
removed (frozen check)
Nets rerouted (frozen check)    625             178
==============================  ==============  ==============
