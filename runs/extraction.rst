.. ===========================================================================
.. extraction.rst : flow and sign-off extraction on the ECO paths
.. ===========================================================================

==============================================================
Runs X1 to X9: the flow's extraction against the sign-off's
==============================================================

Run E1 recorded that the flow's extraction reads the copied read paths of
revision 2 much better than the sign-off's, while the integration notes
(section 1.3) give about 60 ps between the two on revision 1. The runs below time the
worst copied path and the worst path of revision 1 under each extraction,
on the final databases of both revisions at 4 threads. Every run was made
on the layouts as built, and no file of either revision was changed.

1. Cause
========

Every layout stage, the ECO stages included, extracts with the rules file
``rcx_patterns.rules`` on a database whose cut layers hold 2 ohm. The
platform's RC script, which ``read_timing_setup`` sources, writes its via
values into the database at a tenth of the tech LEF's. The rules hold one
nominal model, and the stages apply no corner factor, so the slow and fast
corners that the stages load see the same capacitance. The sign-off
extracts with the LEF's cut resistances (20 ohm on Via1 to Via4) and scales
capacitance through the SPEF's ``C_UNIT``, by 1.12 at the slow corner and
by 0.88 at the fast corner.

The missing capacitance factor is the cause. On the worst copied path it
alone takes the flow's slack from +1.020 ns to +0.381 ns (X5), while the
LEF's cut resistances alone move it by 7 ps (X4). The copied gates that
set these paths are single-drive cells (``a22oi_1``, ``nand4_1``,
``nand2_1``, ``inv_1``) on nets of 0.5 to 0.8 mm, where the load sets both
the delay and the output slew of each stage. A load 12 % higher therefore
lengthens the 6.76 ns data path by 0.65 ns (X5). The tenfold via resistance adds wire delay but also
shields part of the load from each driver, and on these paths the two
nearly cancel.

The gap is not particular to the ECO. The flow reads the worst path of
revision 1 at +0.864 ns, and an OpenROAD extraction made as the sign-off's
gives +0.211 ns, the figure of run C2 (X6, X7). The 60 ps of the
integration notes (section 1.3) belong to the hand-off views, whose extraction
already takes the LEF's cut resistances and the corner factors. The run
table shows the same gap for the whole of revision 2, with E1 at +0.86 ns
against E1-S at +0.209 ns, both on 1.1 read station paths. On the final
layout of revision 2 the difference is 0.50 ns on the worst copied path,
not the 1 ns of the E1 record.

No net of the path is missing or left without parasitics in either
extraction. The only drivers without parasitics in the flow are the nine
unloaded 1.1 gates. The sign-off's SPEF also leaves out the 64 nets between
pads and bond pads, which changes only the input slew of the clock pad. The
flow's extraction grounds all couplings, and the timer grounds those of the
sign-off's SPEF as well, so the totals compare directly.

2. The worst copied path stage by stage
=======================================

The following table gives the data path from ``u_core.u_bridge.bus_address[0]``
to ``u_core.u_regs.read_word[5]`` at the slow corner, with the flow's
extraction (X1) and the sign-off's SPEF (X2). Gates named by number are
``eco1_u_core.u_regs`` cells. Delay is the cell's, wire is the delay to the
next gate's pin, and load is the output net's capacitance with its pins.

=========================  =========  =====  =====  =====  =====  =====  =====  ======  ======
Driver                     Cell       Delay  Delay  Wire   Wire   Slew   Slew   Load    Load
                                      X1     X2     X1     X2     X1     X2     X1 fF   X2 fF
=========================  =========  =====  =====  =====  =====  =====  =====  ======  ======
``bus_address[0]``         sdfrbpq_1  0.520  0.533  0.003  0.008  0.280  0.301  42.4    45.7
``eco1_fanout_buffer_0``   buf_2      0.649  0.645  0.013  0.057  0.623  0.689  195.9   215.7
``_0688_``                 inv_8      0.341  0.335  0.003  0.019  0.289  0.355  166.3   182.0
``_0690_``                 nand2_2    0.321  0.347  0.001  0.003  0.240  0.253  60.7    60.1
``_0691_``                 inv_4      0.300  0.285  0.004  0.025  0.239  0.246  152.0   157.0
``_0692_``                 nand2_1    0.246  0.259  0.001  0.003  0.200  0.207  21.6    22.9
``_0761_``                 inv_2      0.153  0.156  0.000  0.001  0.108  0.113  25.7    26.4
``_0807_``                 a22oi_1    1.186  1.284  0.018  0.075  1.471  1.654  112.6   126.6
``_0811_``                 nand4_1    2.025  2.188  0.008  0.024  1.811  1.964  93.8    100.4
``_0812_``                 o21ai_1    0.688  0.737  0.000  0.001  0.499  0.540  13.0    14.0
``_0814_``                 nand2_1    0.277  0.298  0.000  0.001  0.170  0.186  10.2    11.2
=========================  =========  =====  =====  =====  =====  =====  =====  ======  ======

Times are in ns. The data path takes 6.758 ns in X1 and 7.285 ns in X2,
and nearly two thirds of the difference sit in ``_0807_`` and ``_0811_``.
The launch clock arrives 0.121 ns later and the capture clock 0.146 ns
later in X2, which nearly cancel.

These lines of the two reports show the two stages that matter most.

::

    X1     1    0.1126    1.4710    1.1863    5.8037 ^ eco1_u_core.u_regs._0807_/Y (sg13g2_a22oi_1)
    X1     1    0.0938    1.8111    2.0249    7.8466 v eco1_u_core.u_regs._0811_/Y (sg13g2_nand4_1)
    X1                                          1.0197   slack (MET)
    X2     1    0.1266    1.6544    1.2842    6.1446 ^ eco1_u_core.u_regs._0807_/Y (sg13g2_a22oi_1)
    X2     1    0.1004    1.9636    2.1883    8.4081 v eco1_u_core.u_regs._0811_/Y (sg13g2_nand4_1)
    X2                                          0.5182   slack (MET)

3. Nets of the path
===================

The following table gives each net's routing from ``6_final.def`` and its
wire capacitance and resistance in the SPEF of X1, of X2 (with the factor
of 1.12) and of X3, the extraction of section 5.

============================  ======  ====  =========  =====  =====  =====  =====  ======
Net                           Length  Vias  TopMetal1  C X1   C X3   C X2   R X1   R X2
                              um            um         fF     fF     fF     ohm    ohm
============================  ======  ====  =========  =====  =====  =====  =====  ======
``u_core._1062_``             215.7   18    0.0        30.0   33.6   33.3   130    456
``eco1_fanout_buffer_0_out``  712.1   50    0.0        163.2  182.8  183.0  412    1319
``_0052_``                    624.7   45    9.2        147.5  165.3  163.3  356    1144
``_0054_``                    286.9   28    165.7      47.1   52.8   46.5   80     332
``_0055_``                    805.5   55    133.1      132.9  148.8  137.9  368    1053
``_0056_``                    53.1    11    0.0        13.3   15.0   14.7   45     244
``_0125_``                    49.8    16    0.0        11.3   12.7   12.1   53     344
``_0171_``                    491.5   32    0.0        109.9  123.1  123.9  279    860
``_0175_``                    515.3   24    196.9      90.8   101.7  97.4   172    465
``_0176_``                    51.7    4     0.0        10.1   11.4   11.1   31     103
``_0178_``                    32.2    4     0.0        7.7    8.6    8.6    22     95
============================  ======  ====  =========  =====  =====  =====  =====  ======

The sign-off's resistance is the flow's plus 18 ohm for each via of Via1
to Via4 and 3.6 ohm for each TopVia1, to within about 2 %. The copied nets
are rich in vias. Those longer than 200 um carry 59 vias per mm against 29
for the 1.1 nets of that length, and a fifth of their length runs on
TopMetal1 against 7 % for the 1.1 nets.

4. Slack under each extraction
==============================

The following table gives setup slack at the slow corner in ns for each
path and extraction. X4 takes the LEF's cut resistances without corner
factors, and X5 the corner factors at the stage's cut resistances. The
sign-off's column for revision 1 is X7, since its own SPEF is not kept. A
dash marks a setup that was not run.

===========================================================  ======  ======  ======  ======  =========
Path                                                         X1      X4      X5      X3      Sign-off
                                                             flow    cuts    1.12    proc    SPEF
===========================================================  ======  ======  ======  ======  =========
Rev. 2, ``bus_address[0]`` to ``read_word[5]``               +1.020  +1.012  +0.381  +0.379  +0.518
Rev. 2, ``bus_address[3]`` to ``read_word[6]``               +1.913  --      --      +1.374  +1.641
Rev. 2, ``dout_loaded[2]`` to ``read_station[57]``           +0.881  --      --      +0.114  +0.209
Rev. 1, ``dout_loaded[3]`` to ``read_station[57]``           +0.864  +0.783  +0.189  +0.100  +0.211
===========================================================  ======  ======  ======  ======  =========

X2 reproduces the sign-off's own report of the first path (+0.519 ns) and
X7 the figure of C2 (+0.211 ns). At the fast corner the hold path from
``u_core.u_wave_a.sram_address[7]`` to ``u_bank_2`` reads +0.153 ns with
X1's extraction, +0.074 ns with X3's and +0.0725 ns in the sign-off's hold
report of E1-S.

5. Extraction for later ECO stages
==================================

``eco/extract.tcl`` defines ``eco_extract``, which a stage sources after
``open_stage`` and calls in place of ``extract_parasitics -for_timing``,
for instance ``eco_extract [result_path 6_3_repair.spef]``. It sets the
LEF's cut resistances, extracts with the same rules, writes the routed nets
to the SPEF and puts the stage's cut resistances back. It then writes one
copy a corner with ``C_UNIT`` set to 1.12 and 0.88 and reads each into its
corner with ``read_spef -corner``.

With it the worst copied path reads +0.379 ns against the sign-off's
+0.518 ns (X3). The aim of 60 ps is not met. The proc errs on the safe side
by 0.14 ns on that path, 0.27 ns on the second and 0.10 ns on the read
station paths. The rest comes from the router's extraction itself, which
reads TopMetal1 about 15 % higher than OpenROAD's does. In the table of
section 3 the nets without TopMetal1 agree with the sign-off to within 5 %,
most of them to 2 %.

The following table gives the wire capacitance per um of each layer,
fitted over the routed nets of revision 2 to their lengths and vias in
``6_final.def``. The sign-off's figures are taken before its factor of
1.12.

==========  ==============  ==============  =====
Layer       Sign-off fF/um  Router fF/um    Ratio
==========  ==============  ==============  =====
Metal2      0.158           0.161           1.02
Metal3      0.156           0.156           1.00
Metal4      0.152           0.150           0.99
Metal5      0.130           0.132           1.01
TopMetal1   0.122           0.141           1.15
==========  ==============  ==============  =====

Over all routed nets the proc gives 598.7 pF at the slow corner against the
sign-off's 582.1 pF. A repair against ``eco_extract`` would still need a
setup margin, about 0.3 ns on these paths against the 2.0 ns of
``eco/repair.tcl``, but no repair was run with it.

6. Runs
=======

All runs used OpenROAD's commands in the router at 4 threads, except X7
and X8, which ran in OpenROAD 26Q2, the release named in the sign-off's
SPEF. Runs X1 to X6 read ``build/angelica_seq/1_synth.sdc``, the form of
``constraints/func.sdc`` that the ECO stages read, with
``::clock_tree_built`` set and ``set_propagated_clock [all_clocks]``.

* X1 opened ``6_final.odb`` of revision 2 through ``open_stage`` with both
  corners, as ``eco/final.tcl`` does, and ran ``extract_parasitics
  -for_timing -ext_model_file`` with the flow's rules, then
  ``report_checks -path_delay max -corner slow -from -to -fields {slew cap
  fanout net input_pins} -format full_clock_expanded``, ``report_net``,
  ``report_parasitic_annotation`` and ``write_spef``.
* X2 read the slow Liberty alone, ``read_db`` of the same database and
  ``read_spef`` of ``build/signoff/angelica_seq_eco1/parasitics/slow_1p08V_125C.spef``,
  then the same reports.
* X3 ran ``eco_extract`` after ``open_stage``, and X4 the same with factors
  of 1.0. X5 ran ``extract_parasitics`` at the stage's cut resistances,
  ``write_spef -nets`` and ``read_spef -corner`` with the factors.
* X6 repeated X1, X3, X4 and X5 on ``build/angelica_seq/6_final.odb``.
* X7 read the LEFs and ``build/angelica_seq/6_final.def``, set the LEF's cut
  resistances, ran ``define_process_corner -ext_model_index 0``,
  ``extract_parasitics`` with the PDK's ``IHP_rcx_patterns.rules`` and
  ``write_spef``, and the result was read as in X2 with ``C_UNIT`` 1.12.
* X8 ran X7's steps on the sign-off's exported layout of revision 2. Its
  SPEF equals the sign-off's slow SPEF net by net once the factor is
  applied, so X7 stands for the sign-off's extraction.
* X9 repeated X3's extraction with the TopMetal2 wires of the supply nets
  removed in memory, and the per-layer figures of section 5 were fitted
  again.

The fast corner was checked on one hold path only, and the typical corner
not at all. The sign-off was not run, no ECO stage was run with
``eco_extract``, and ``eco/repair.tcl`` and the other scripts of both
revisions are unchanged. Why the router's extraction reads TopMetal1 high
was not found. Without the TopMetal2 power straps its figure fell only to
0.135 fF/um (X9).
