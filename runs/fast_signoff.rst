.. ===========================================================================
.. fast_signoff.rst : runs FS4 and FS5, whole sign-off of the speed grade
.. ===========================================================================

=====================================================
Runs FS4 and FS5: whole sign-off of the speed grade
=====================================================

Both runs judged the final layout of run FL6 (``signoff run
signoff/angelica_seq_fast.toml``), whose synthesis and layout a rebuild in
a fresh folder at 8 threads repeated byte for byte (``6_final.def``, sha256
de499a73...). Runs FS1 to FS3 (runs/fast_layout.rst) were the slack and
electrical checks alone.

1. FS4 (commit d1658df)
=======================

The whole run passed 28 checks. Power and IR drop could not run:

::

  ERROR power        0 of 1 items passed, 204 s
          error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...

The configuration gave the workload as ``test=workload +seed=1
+period_ns=7.7369``. The sign-off takes a run's name as the testbench's
runs are named (``test=workload,seed=1``) followed by plusargs. With
``test=workload,seed=1 +period_ns=7.7369`` (commit 2540e8f) the power and
IR checks passed alone (run FS4-P, 204.72 mW, IR drop 0.86 %). The record
check failed, as expected, since ``runs/signoff.csv`` had no row for the
level yet.

2. FS5 (commit 66c01b8, with ``--record``)
==========================================

FS5 gave ``SIGNOFF PASS angelica_seq_fast: 30 passed; not applicable:
frozen, rebuilt, levels, record`` and wrote the level's rows into
``runs/signoff.csv``. Its timing excerpts are ``runs/timing_paths_fast.rst``
(``make fast-timing-excerpts-level-record``). The following table gives
its main figures.

=================================  ==================================
Figure                             FS5
=================================  ==================================
Setup, worst of all modes          +0.081 ns (pattern window, fast)
Setup, ``clk_core``                +0.239 ns (read-back station)
Setup, ``clk_sample``              +0.651 ns
Hold, worst                        +0.149 ns (pattern SRAM address)
DAC A window, setup / hold         +0.559 / +0.288 ns
DAC B window, setup / hold         +0.582 / +0.288 ns
Pattern window, setup / hold       +0.081 / +0.362 ns
Scan shift, setup                  +9.474 ns
Power, workload                    204.72 mW, of which 171.7 mW pads
Static IR drop                     0.86 % VDD, 0.64 % VSS
Utilization                        55.67 %
Logic cells                        22,504
Mutants                            26 of 30, 17 of 20
Clock skew, port skew              0.278 ns, 0.094 ns
=================================  ==================================

The power run drives ``clk_core`` at 7.7369 ns and ``clk_sample`` at the
testbench's 10 ns, so the pads and the sample domain carry 100 MHz (the
sign-off notes this). The implementation specification, section 12.7,
scales their share to 110 MHz as an estimate.

3. Own checks
=============

Every own check and bad-input case of the level passed on FL6's layout
with FS5's results (23 of 23, run from the level's make with the same
arguments as ``make signoff`` gives them). The following table gives the
figures that they report.

=======================================  ==============================================
Check                                    FS5
=======================================  ==============================================
Trigger latency with SDF, slow           6.87 sample clocks worst (62.483 ns), the
                                         three edges 0.162 ns apart, one edge
Trigger latency with SDF, fast           6.34 sample clocks worst (57.667 ns), 0.019 ns
                                         apart, one edge
Forwarded clock pins, spread             45 ps slow, 15 ps fast (chip: 22 and 7 ps)
Forwarded clock high time, slow          3.129 ns at least
DC current, core grid                    33.5 % of the limit (Metal1)
Static IR drop, IOVDD / IOVSS            0.0092 % / 0.0085 % of 3.3 V
I/O supply pads, worst                   ``u_pad_iovss_w1``, 10.0 mA, 0.45 % of the limit
Pad list                                 the chip's, pin for pin (``check-pad-list``)
Bonding diagram                          longest wire 4.61 mm, as the chip's
=======================================  ==============================================

The latency runs were made at 7.7369 and 9.0909 ns with the SDF of FS5's
parasitics, so the capture edges of the forwarded clocks lie one cycle
earlier at the fast corner than at the slow, as on the chip. No timing
check fired outside the synchronizers' first stages and the reset windows.

The forwarded clock pins stand 45 ps apart at the slow corner and 15 ps at
the fast, with no trim after routing. That spread is the skew between the
buses' forwarded clocks at the board, a figure for the board designer, and
not a pass condition of the latency check. The testbench of these runs
still numbered each bus's forwarded edges from the trigger, which made the
check fail wrongly on layout FL1 when a trigger fell between the pins
(design review, finding F11). The corrected testbench runs on this level in
the release 1.6 run.
