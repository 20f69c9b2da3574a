.. ===========================================================================
.. fast_layout.rst : runs F0, FY1 and FL1 to FL6 of the speed grade
.. ===========================================================================

==========================================================
Runs F0, FY1 and FL1 to FL6: layout of the speed grade
==========================================================

The speed grade is revision 1 of the chip at a 129.25 MHz core clock
(7.7369 ns) and a 110 MHz sample clock (9.0909 ns), on the chip's die, pads,
floorplan, power grid and scan chains. Its flow is the chip's, run with
``make fast-TARGET``, and ``flow/angelica_seq_fast`` reads the chip's
settings and adds what these runs found. The implementation specification,
section 12, gives the budgets.

.. image:: ../doc/images/layout_fast.png
   :width: 400

The picture shows the final layout of run FL7 (``6_final.png``, written by
the image rule of the Makefile from ``build/angelica_seq_fast/6_final.def``).

1. The chip's layout at the new clocks (F0)
============================================

Run F0 timed the final layout of revision 1 from release 1.4 with its
sign-off parasitics under ``constraints/func_fast.sdc``, one corner per
OpenSTA session. Only six endpoints missed, in two groups.

==========================================  ============  ============
Group                                       Chip clocks   Speed grade
==========================================  ============  ============
Read-back station (``u_mem.read_station``)  +0.211 ns     -0.539 ns
FIFO B read into ``u_realign_b.head_out``   +0.331 ns     -0.551 ns
SRAM read into a DOUT register              --            +0.107 ns
Pattern window, setup, fast corner          +0.697 ns     +0.088 ns
Hold, all endpoints, fast corner            +0.069 ns     +0.07 ns
==========================================  ============  ============

Both failing groups are driven by weak cells on long wires (an
``sg13g2_buf_1`` into 189 fF, an ``sg13g2_inv_1`` into 175 fF), which the
chip's repair left because the chip met its own clocks. The RTL is
therefore kept, and the layout is repaired at the new clocks.

2. Synthesis (FY1)
==================

Synthesis with ``constraints/func_fast.sdc`` (commit f7af3a3) gave 23,915
cells and 6,602 registers, against the chip's 23,692 and 6,602. Its own
estimate missed the core clock by 1.46 ns, on the 64 DOUT registers of
each SRAM alone, which the SRAM clock lead of the layout serves. No other
endpoint missed.

3. Layouts
==========

Each run took the flow from the floorplan through global route in about
1.5 minutes at 8 threads, and FL1, FL5 and FL6 to the final layout. Runs
FS1 to FS3 are the sign-off's slack and electrical checks alone
(``--only slack,electrical``) on the final layouts of FL1, FL5 and FL6.

=====  ============================================  ==========  ==========  ==========  ========  ===========
Run    Change                                        Core        Sample      Pattern     Overflow  Utilization
=====  ============================================  ==========  ==========  ==========  ========  ===========
FL1    chip's settings, SRAM clock lead              +0.563 ns   +1.259 ns   +0.023 ns   0         55.06 %
FL2    one delay cell a data pad, path kept          +0.562 ns   +1.683 ns   -0.502 ns   2         55.06 %
FL3    delay cell, path left to the repairs          +0.474 ns   +1.318 ns   +0.065 ns   1         55.15 %
FL4    FL2 with the side loads buffered              +0.558 ns   +1.702 ns   -0.494 ns   4         55.09 %
FL5    side buffer at the driver, setup ECO          +0.553 ns   +1.303 ns   -0.238 ns   2         55.03 %
FL6    shorter delay cell behind the scan muxes      +0.560 ns   +1.193 ns   +0.146 ns   0         55.02 %
=====  ============================================  ==========  ==========  ==========  ========  ===========

The figures are the flow's own at global route, slow corner. The
following table gives the sign-off's figures.

=====  =======  =============================  ===========================  ============  ===========
Run    Layout   Core and sample setup          Windows, setup               Hold          Utilization
=====  =======  =============================  ===========================  ============  ===========
FS1    FL1      -0.384 ns (read-back station)  -0.137 ns (DAC A, slow),     +0.078 ns     55.30 %
                                               -0.004 ns (pattern, fast)
FS2    FL5      passed                         -0.241 ns (pattern, slow),   +0.167 ns     --
                                               -0.111 ns (pattern, fast)
FS3    FL6      +0.239 ns (read-back station)  +0.081 ns (pattern, fast)    +0.149 ns     55.67 %
=====  =======  =============================  ===========================  ============  ===========

3.1 SRAM clocks
---------------

Each SRAM's ``A_CLK`` is hung on the ``clk_core`` tree above the clock gate
of its DOUT registers, with one ``sg13g2_dlygate4sd1_1`` beside the pin, as
on the compact derivative. The flow read a lead of 0.406 to 0.516 ns over
the 64 DOUT registers of each of the eleven SRAMs in every run, inside the
0.3 to 0.6 ns wanted, and no SRAM read appears among the worst paths of
FS3.

3.2 Output windows
------------------

In FL1 the data paths to the pads held up to four cells more than the
chip's. The repairs time the forwarded clocks with both corners loaded,
where a generated clock's latency mixes them, and the hold repair delayed
the data (``hold16078``, ``hold16628`` and three inverters ahead of
``dac_a_data[3]``). The setup repair then took the slow-corner window back
to just above zero in the flow's timing, and the sign-off read it 0.137 ns
short:

::

      0.6219    3.3262 v hold16078/X (sg13g2_dlygate4sd3_1)
      0.1106    3.4368 v hold16627/X (sg13g2_buf_1)
      0.3262    3.7630 v hold16628/X (sg13g2_dlygate4sd2_1)
      0.2386    4.0016 ^ rebuffer4149/Y (sg13g2_inv_1)
      4.6132    8.6148 ^ u_pad_dac_a_data_3/pad (sg13g2_IOPadOut16mA)
     -0.1365   slack (VIOLATED)

A delay cell in front of each data pad before the repairs (FL3) did not
stop them, since the repair still saw the mixed hold. From FL2 on, the
clock stage puts one ``sg13g2_dlygate4sd3_1``, the forwarded clocks' own
delay cell, in front of each of the 46 data pads and keeps the path from
the pin register to the pad from every repair. The pin register's other
load, the next flop of its scan chain, goes behind an ``sg13g2_buf_2``
(FL4), placed at the register (FL5), since in FL4 the buffer stood beside
the far load and the register still drove 145 fF.

FS2 then passed every DAC bit and pattern bits 6 to 15, but five of the
six pattern bits behind the scan output multiplexers missed setup at every
corner (the sixth, ``pat_data[3]``, met by +0.015 ns at the fast corner),
while their hold at the slow corner stood at +0.69 to +1.06 ns.
The multiplexer already delays them 0.45 ns, so these six pads take the
shorter ``sg13g2_dlygate4sd1_1`` (FL6). The following table gives the
windows of FS3 at both corners, from the sign-off's parasitics.

=======  ==================  ==================  ==================  ==================
Bus      Setup, slow         Hold, slow          Setup, fast         Hold, fast
=======  ==================  ==================  ==================  ==================
DAC A    +0.765 ns           +0.296 ns           +0.559 ns           +1.387 ns
DAC B    +0.799 ns           +0.288 ns           +0.582 ns           +1.388 ns
Pattern  +0.156 ns           +0.362 ns           +0.081 ns           +1.394 ns
=======  ==================  ==================  ==================  ==================

These margins include the duty-cycle term of 0.1818 ns on each side.

3.3 Read-back station
---------------------

In FS1 the read-back station missed by 0.384 ns, while the flow's own
extraction after routing read the core at +0.225 ns, so no repair reached
it. The worst path crosses the middle strip through four weak cells on
long wires:

::

      1.3353    5.8244 ^ u_core._5489_/Y (sg13g2_a22oi_1)
      1.2956    7.1201 v u_core._5490_/Y (sg13g2_nand2_2)
      1.1811    8.3011 ^ u_core.u_mem._0560_/Y (sg13g2_a22oi_1)
      1.1370    9.4381 v u_core.u_mem._0561_/Y (sg13g2_nand2b_1)
     -0.3840   slack (VIOLATED)

From FL5 on, the repair stage extracts the routed layout as the sign-off
does (the LEF's cut resistances and the corner scaling of capacitance,
``eco/extract.tcl``) and repairs setup on it to a margin of 0.05 ns before
its hold repair. FL5 resized 57 cells and the station met; in FL6 the
routes before the stage already met. FS3 reads the station at +0.239 ns.
The FIFO B read path met from FL1 on, since the placement's repair sized
its drivers for the new period.

On the same parasitics the hold repair of the stage, which keeps the
chip's margin of 0.15 ns, found 1,448 endpoints under that margin and
added 3,231 hold buffers, which took utilization from 55.02 % to 55.67 %.
The margin was set for the flow's own extraction, which reads hold
optimistically, and is higher than this extraction needs. It was kept,
since the result stays under 56 % and the sign-off's hold is +0.149 ns.

3.4 Trigger latency with SDF
----------------------------

The latency run with SDF at the speed grade's clocks, on FL1's layout and
FS1's parasitics, failed at the fast corner at one trigger phase of 40
(8.523 ns). DAC B's first sample was counted one forwarded edge after DAC
A's and the pattern's. DAC B's forwarded clock reached its pin 34 ps after
theirs, and the trigger fell between the pins. The testbench numbered each
bus's forwarded edges from the trigger, so DAC B's edge of the same
``clk_sample`` edge got the next number, although all three buses changed
on one sample clock. The miss was a fault of the testbench, not of the
layout (design review, finding F11). On FL6, whose data pad cells and side
buffers changed the placement near the edges, the pins lie 45 ps apart at
the slow corner and 15 ps at the fast, and the run passed at both corners
(6.87 and 6.34 sample clocks, run record FS5). A sweep of 200 phases in a
copy of the testbench, not committed, passed on FL6 and failed on FL1 at
the same phase alone.

4. Not done
===========

The speed grade has no trim of its forwarded clocks after routing. The
inverter and delay cells of each forwarded clock and the one delay cell of
each data pad are placed by the clock stage. The pins' spread (45 and 15 ps
in run FS5) is the skew between the buses at the board, a figure for the
board designer, and not a pass condition of the corrected latency check. The
pattern window at the fast corner (+0.081 ns) is the least margin of the
design, and its pads are the six behind the scan multiplexers.
