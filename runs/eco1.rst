.. ===========================================================================
.. eco1.rst : run E1, revision 2 as a functional ECO
.. ===========================================================================

==========================================
Run E1: functional ECO of revision 2
==========================================

Revision 2 adds the register ``SEQ_PC`` and a new ``ID`` (interface
specification, section 5.1; implementation specification, section 8). Run
E1 built it with ``make eco-layout eco-gds`` at 4 threads on the routed
database of release 1.1, which the same make had rebuilt from the committed
files with the figures of C2. The release 1.1 RTL, testbench, constraints
and layout scripts were not changed.

1. Netlist comparison
=====================

The patched copy was synthesized with the project's synthesis script into
23,716 cells, 24 more than release 1.1. The equivalence job on the two
netlists, with paired registers, left no point undecided and found 27
differing register inputs: the data inputs of bits 8:0 of the register
file's read data register and the data and clear inputs of the nine new
``SEQ_PC`` registers, which the 1.1 netlist holds only as constant
placeholders. Every other register input of the chip was proved unchanged.
The cones of these inputs, traced back to registers and pads in the patched
netlist, hold 199 gates, and they read 152 cells of the 1.1 layout.

The following table gives the gates of the cones by cell.

==================  =====  ==================  =====
Cell                Count  Cell                Count
==================  =====  ==================  =====
sg13g2_a22oi_1      64     sg13g2_nand2b_1     2
sg13g2_inv_1        52     sg13g2_nand2b_2     1
sg13g2_nand2_1      17     sg13g2_nand3_1      2
sg13g2_nor2_1       11     sg13g2_nor2b_1      1
sg13g2_and2_1       10     sg13g2_and2_2       1
sg13g2_o21ai_1      9      sg13g2_and3_1       1
sg13g2_nand4_1      8      sg13g2_and3_2       2
sg13g2_a221oi_1     4      sg13g2_a21oi_1      1
sg13g2_and4_1       4      sg13g2_or2_1        1
sg13g2_a21o_1       3      sg13g2_inv_2        2
sg13g2_nor4_1       3
==================  =====  ==================  =====

2. Cells and nets
=================

The following table gives what each stage changed. The 1.1 gates that fed
the nine replaced register inputs stay in place with unloaded outputs.

=====================================  ========  ==========================================================
Item                                   Count     Note
=====================================  ========  ==========================================================
Gates of the cones                     199       as the patch's synthesis gave them
New registers                          9         scan flip-flops, ``SEQ_PC`` [8:0]
Buffers of the reset and scan enable   4         both trees had no load to spare near the new registers;
                                                 each buffer also takes one 1.1 load
Fanout buffer                          1         a bus address register would have driven 9 loads
Cells added by the repair              0         6 new gates were sized up instead
Cells added in all                     213       within the goal of 223
1.1 cells moved, resized or removed    0         every 1.1 cell locked in legalization
Fill cells removed                     290       of 132,185, only under the new cells
Fill cells added                       214       in the gaps left beside the new cells
Nets whose pins changed                372       rerouted by the ECO
Router markers, antenna violations     0, 0      after the ECO's detailed route
=====================================  ========  ==========================================================

The new registers take their clock from four leaves of the core clock tree
that had fanout to spare, and they are stitched into chain 2, which grows
from 1,398 to 1,407 flip-flops. The picture shows the area that the ECO
changed, with the new cells highlighted (``make eco-image``); the SRAM band
of the instruction memory lies between the register file above and the
sequencer below.

.. image:: ../doc/images/eco1_area.png
   :width: 480

3. Repair of the new gates
==========================

The first layout of the cones, at their synthesis sizes, met the flow's own
timing, but the sign-off's slack check on it found two read paths of the
register file short by 0.159 ns and 0.086 ns, from a bus address register
through the copied decoder to ``read_word[3]`` and ``read_word[5]``. The
copied gates drive long wires between the configuration registers that they
select, and the flow's extraction reads such paths about 1 ns better than
the sign-off's. The repair stage therefore sizes and buffers only the new
gates, with every 1.1 cell and net held, against a setup margin of 2.0 ns on
the flow's extraction, and reroutes what it changed. The worst path through
the copied cones then reads +1.020 ns in the flow (``6_final_eco_paths``).

4. Worst paths of the changed cones
===================================

The following table gives the worst paths through the copied gates, from
the final stage's report (``6_final_eco_paths.timing``, the router's
extraction; setup at the slow corner, hold at the fast corner). The
sign-off's extraction reads the read paths about 1 ns worse, and its setup
report of run E1-S holds no path through the new cells among the worst of
``clk_core``, whose worst path is the 1.1 read station path at +0.209 ns.

=====  ===================================  ===================================  ============  ==========
Check  Startpoint                           Endpoint                             Arrival (ns)  Slack (ns)
=====  ===================================  ===================================  ============  ==========
setup  u_core.u_bridge.bus_address[0]       u_core.u_regs.read_word[5]           8.820         +1.020
setup  u_core.u_bridge.bus_address[3]       u_core.u_regs.read_word[6]           7.979         +1.913
setup  u_core.u_reset_core.sync_stage2      u_core.u_seq.seq_pc[4] (recovery)    5.542         +4.459
hold   u_core.u_seq.exec_pc[6]              u_core.u_seq.seq_pc[6]               1.109         +0.264
hold   u_core.u_regs.read_word[4]           u_core.u_regs.read_word[4]           1.054         +0.272
=====  ===================================  ===================================  ============  ==========

5. Sign-off of revision 2
=========================

Run E1-S, ``signoff run signoff/angelica_seq_eco1.toml -j 10 --record`` on
the layout of E1 (23:00 to 23:47 UTC on 2026-12-23), ended with these
lines:

::

    PASS  frozen       9 of 9 items passed, 352 s
    PASS  mutants      2 of 2 items passed, 815 s
    PASS  lvs          23 of 23 items passed, 1530 s
    PASS  drc          3 of 3 items passed, 2762 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 101 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS angelica_seq_eco1: 31 passed; not applicable: rebuilt, levels, record

The following table gives the main figures of the sign-off before the ECO
(run C2, repeated by the runs of release 1.1) and after it (E1-S).

==============================  ==============  ==============
Figure                          Revision 1      Revision 2
==============================  ==============  ==============
Setup slack, func (worst)       +0.211045 ns    +0.208786 ns
Hold slack (worst)              +0.068796 ns    +0.068796 ns
Setup slack, shift (slow)       +9.3187 ns      +9.3012 ns
Power, sustained workload       203.338 mW      203.423 mW
IR drop, core rails             0.7231 %        0.7239 %
Utilization                     55.2357 %       55.2927 %
Cells of the synthesis          23,659          23,683
Mutants caught                  26 of 30,       26 of 30,
                                17 of 20        17 of 20
Cells added, moved, resized,    --              213, 0, 0, 0
removed (frozen check)
Nets rerouted (frozen check)    --              553
==============================  ==============  ==============

The frozen check counts 553 rerouted nets against the ECO's 372 nets with
changed pins, since the detailed router also moved wires of neighbouring
nets; every layer but TopMetal2 and its vias may change under the
configuration, and those two did not. The fault ``seq_pc_fetch_address``,
which makes ``SEQ_PC`` read the sequencer's execute address, failed the
bench, as did ``sram_read_during_write`` on the patched copy. The mutant
survivors are the four of release 1.1.

The SDF latency check first refused revision 2, because the nine unloaded
1.1 gates have no parasitics. It now takes the list of unloaded drivers
from the ECO's database; with that list cut to one gate it refused the
other eight, and with the whole list it passed at both corners.
