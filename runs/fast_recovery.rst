.. ===========================================================================
.. fast_recovery.rst : runs FH1 to FH5, FL7 and FS6, speed grade hold margin
.. ===========================================================================

============================================================
Runs FH1 to FH5, FL7 and FS6: hold margin of the speed grade
============================================================

The repair stage of the speed grade's layout FL6 held every endpoint to the
chip's hold margin of 0.15 ns on parasitics that it extracts as the
sign-off extracts them (``eco/extract.tcl``). It added 3,231 hold buffers
on 1,448 endpoints, took utilization from 55.02 to 55.67 %, and the
sign-off's worst hold in run FS5 equalled the margin (+0.149 ns). These
runs measure the two extractions against each other, set the margin from
the difference (the implementation specification, section 12.8) and sign
off the layout that results.

1. Extraction of the repair stage against the sign-off's (run FH1)
==================================================================

``eco/hold_slacks.tcl`` opened the final database of FL6 at 4 threads,
extracted it as the repair stage does and wrote each endpoint's worst hold
slack at the fast corner. ``eco/hold_compare.py`` set these against the
sign-off's timing facts of run FS5 (``sta.tsv`` of the functional and the
shift mode at the fast corner). With both corners loaded, as in the stage,
and with the fast corner alone, every figure was the same. The comparison
printed:

::

  Hold slack at corner fast, stage less sign-off, ns, over 20342 endpoints
    least -0.0382  1%  -0.0099  median +0.0019  99% +0.0270  most +0.0440
  SRAM input              0.2      64   -0.0046   +0.0200
  register input          0.2     370   -0.0034   +0.0122
  scan input              0.2    2845   -0.0036   +0.0121
  register input          any   12910   -0.0382   +0.0440
  worst stage    +0.1597 u_core.u_fifo_b.u_sync_rd_pointer.sync_stage2[2]$_DFF_PN0_/D
  worst sign-off +0.1486 u_core.u_pattern.u_bank_0.u_macro/A_ADDR[3]

The same script on FL6's routed database, ahead of the repair stage, gave
a worst hold slack of +0.051 ns, with 1,448 endpoints under 0.15 ns, 41
under 0.10 ns, one under 0.06 ns and none under 0.05 ns. No endpoint missed
hold there, so the 3,231 buffers were all margin. The margin was set to
0.06 ns: 0.044 ns for the largest difference of the two extractions and
0.016 ns for the wires of the repairs, which are routed after the repair
has timed them.

2. Repair at the new margin (runs FH2 to FH4, layout FL7)
=========================================================

Runs FH2 to FH4 repeated the repair and final stages on a copy of FL6's
routed database. The following table gives their results, with the worst
hold slack in the repair's view on the final database.

=====  ================================================  ============  ===========  ==========
Run    Repair                                            Hold buffers  Utilization  Worst hold
=====  ================================================  ============  ===========  ==========
FL6    0.15 ns                                           3,231         55.67 %      +0.160 ns
FH2    0.06 ns                                           247           55.07 %      +0.109 ns
FH3    0.06 ns, power recovery after the setup repair    247           55.07 %      +0.109 ns
FH4    0.06 ns, only endpoints under the margin padded   2             55.03 %      +0.065 ns
=====  ================================================  ============  ===========  ==========

In FH2 the hold repair found one endpoint under the margin and still added
247 buffers, since by default it also pads endpoints that meet the margin.
FH3 ran the router's power recovery after the setup repair, at setup
margins of 0.25 and 0.05 ns. It changed no cell at either, and the final
DEF equalled FH2's, so the drivers that the earlier stages upsized stay. A
stage hook of the router's own option (in the tools folder) limits the
padding to the endpoints under the margin, which gave FH4.

Layout FL7 is ``make fast-layout`` at 8 threads on commit cce510c. Its
routed database equals FL6's byte for byte (``5_route.def``), and its final
DEF equals FH4's (``6_final.def``, sha256 047087945a7739d8...). The repair
stage's log reads:

::

  [INFO RSZ-0046] Found 1 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2 hold buffers.

3. Sign-off (runs FS6 and FH5)
==============================

Run FS6 is ``make fast-signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=10``
on layout FL7 (commit cce510c). It ended with:

::

  PASS  slack        39 of 39 items passed, 196 s
  PASS  lvs          23 of 23 items passed, 1397 s
  PASS  drc          3 of 3 items passed, 2449 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS angelica_seq_fast: 30 passed; not applicable: frozen, rebuilt, levels, record

The following table gives the layout and power before and after. Hold
cells are the netlist's cells named by the hold repair, 166 of them from
the clock tree stage in both. Power is the sign-off's, with the same
workload as FS5 (the pads and the sample domain at 100 MHz, the core at
129.25 MHz), from its per-instance table.

==========================================  ==============  ==============
Figure                                      FS5 (FL6)       FS6 (FL7)
==========================================  ==============  ==============
Hold buffers of the repair stage            3,231           2
Hold cells in the netlist                   3,397           168
Placed cells                                37,103          33,874
Cell area                                   706,738 um2     679,426 um2
Utilization                                 55.67 %         55.03 %
Power, total                                204.72 mW       204.66 mW
Power, core supply (all but the pads)       33.00 mW        32.95 mW
Power, pads                                 171.72 mW       171.72 mW
Worst hold, fast corner (func / shift)      +0.149 ns       +0.059 ns
Worst hold, slow corner                     +0.288 ns       +0.248 ns
Worst setup, all modes and corners          +0.081 ns       +0.081 ns
Static IR drop                              0.86 %          0.85 %
==========================================  ==============  ==============

The hold buffers carried 0.05 mW in FS5, so power hardly moved. The
following table gives the least setup margin of each group at each corner
(``eco/setup_groups.py`` on the two runs' timing facts).

==================  =====================  ========  ========
Group               Corner                 FS5       FS6
==================  =====================  ========  ========
read-back station   slow_1p08V_125C        +0.239    +0.238
read-back station   typ_1p20V_25C          +3.352    +3.352
read-back station   fast_1p32V_m40C        +5.025    +5.026
clk_core, other     slow_1p08V_125C        +0.589    +0.591
clk_core, other     typ_1p20V_25C          +3.280    +3.281
clk_core, other     fast_1p32V_m40C        +4.810    +4.810
clk_sample          slow_1p08V_125C        +0.651    +0.654
clk_sample          typ_1p20V_25C          +4.048    +4.049
clk_sample          fast_1p32V_m40C        +5.617    +5.617
spi_sclk            slow_1p08V_125C        +6.142    +6.142
spi_sclk            typ_1p20V_25C          +6.760    +6.761
spi_sclk            fast_1p32V_m40C        +7.123    +7.123
DAC A window        slow_1p08V_125C        +0.765    +0.765
DAC A window        typ_1p20V_25C          +0.652    +0.652
DAC A window        fast_1p32V_m40C        +0.559    +0.559
DAC B window        slow_1p08V_125C        +0.799    +0.799
DAC B window        typ_1p20V_25C          +0.679    +0.679
DAC B window        fast_1p32V_m40C        +0.582    +0.582
pattern window      slow_1p08V_125C        +0.156    +0.156
pattern window      typ_1p20V_25C          +0.121    +0.121
pattern window      fast_1p32V_m40C        +0.081    +0.081
==================  =====================  ========  ========

No group's least margin fell but the read-back station's at the slow
corner, by 0.9 ps: on its worst path (``dout_loaded[1]`` to
``read_station[54]``) the data arrives 0.5 ps later and the capture clock
0.3 ps earlier. The two layouts differ only in the repair stage's cells and
the nets that it routed again; which of them moved this path by 0.9 ps was
not traced.
The worst hold moved to the mux stage's tag registers of DAC A
(``dout_tag[14]`` to ``mux_tag[14]``, +0.059 ns), and the SPI input's hold
at the fast corner from +0.332 to +0.074 ns, since the buffers of FS5 had
padded both.

Run FH5 is ``make fast-hold-correlation`` on FS6. It gave the same
difference as FH1 (-0.038 to +0.044 ns), with the worst endpoint at
+0.0647 ns in the repair's view and +0.0591 ns at the sign-off. Memory in
use on the machine peaked at 13.9 GB during FS6, with simulations of the
latency testbench beside it.

The own checks of ``make fast-signoff`` passed all 23 of the list at that
commit. The SDF latency check, with the testbench of release 1.6, gave:

::

  LATENCY corner slow: worst 6.87 clocks (62.483 ns), best 5.77 clocks (52.455 ns)
  CAPTURE corner slow: forwarded clock edge 6 to 8 after the clk_sample edge ahead of the trigger, forwarded clock pins 0.041 ns apart, 16 of 336 triggers between them
  LATENCY corner fast: worst 6.34 clocks (57.667 ns), best 5.32 clocks (48.362 ns)
  CAPTURE corner fast: forwarded clock edge 6 to 8 after the clk_sample edge ahead of the trigger, forwarded clock pins 0.010 ns apart, 8 of 328 triggers between them

The two cases that joined the own checks afterwards were run on the same
layout by hand: ``make fast-latency-sdf-late-bus`` printed "PASS the latency
simulation refused the pattern bus one sample clock late", and ``make
fast-latency-sdf-skewed-clocks`` "PASS the latency simulation passed DAC
A's forwarded clock and data 0.1 ns late". The timing excerpts of FS6 are
in ``timing_paths_fast.rst``.

4. Not done
===========

* The router's power recovery changed nothing on the routed database
  (FH3), so no driver was downsized. The rebuffer and resized cells of the
  earlier stages stay as in FS5.
* The 166 hold cells that the clock tree stage adds stay. They come from a
  stage ahead of routing, whose layout was kept so that the routed database
  stays FS5's.
