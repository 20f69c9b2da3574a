.. ===========================================================================
.. spi_reset.rst : SPI writes across the chip reset, WR_FAIL, duty bound
.. ===========================================================================

=====================================================
Runs D1 to D3: SPI write path, WR_FAIL and duty bound
=====================================================

1. Cause and repair
===================

A memory write whose frame had ended was lost when ``rst_n`` fell within
about 46 ns of bit 87. The chip reset cleared, at once, the SPI half's held
request and toggle, the bridge's core half and the register file's memory
request, and the memory port dropped a request that its two-cycle station
held. A write that had not reached its SRAM about five ``clk_core`` cycles
after bit 87 was therefore lost. ``WR_FAIL`` was cleared by the status load
at bit 31, before the master had sampled it at bit 34, so a read frame of
32 to 34 edges lost the report of a refused write.

Commit 8cb92a4 resets the SPI write path with ``access_enable``, which the
memory port drops only 12 ``clk_core`` cycles after its synchronizer shows
the reset, and lets the bridge take a memory write only once a synchronized
``spi_cs_n`` shows the frame ended before the reset was seen
(implementation specification, section 3.2). ``WR_FAIL`` is cleared at the
edge of bit 34, and only when ``spi_miso`` shows it there. A frame whose
bit 87 has been received but which ``rst_n`` interrupts still writes
nothing, because the locked testbench requires that of a frame held open
0.5 ns past bit 87 (its group "rst_n during a memory write", phase 2).

Commit 157504c times the data windows over a ``clk_sample`` high time of
45% to 55%: 0.5 ns is added to the uncertainty from ``clk_sample`` into each
forwarded clock, for setup and hold, on the chip and the derivative. The
speed grade keeps its own 2% term.

2. Testbench
============

``make reset-write`` runs tests/reset_write_tb.sv on a level's RTL, and
``make reset-write-broken`` on the RTL of release 1.6 (commit 15b1e93),
where it must fail. The following table gives the runs at the chip's clocks
(8.5106 ns and 10 ns), from the testbench's logs.

===============================================  ===========================  ===========================
Case                                             Release 1.6 RTL              Commit 8cb92a4
===============================================  ===========================  ===========================
a: frame ended, ``rst_n`` 1.0 to 58.8 ns after   old word at t = 1.0 to       new word at every step
bit 87 (35 steps of 1.7 ns)                      48.6 ns (29 steps), no mix
b: frame open, ``rst_n`` 0.5 to 60.0 ns after    new word at t = 49.8 to      old word at every step
bit 87 (36 steps)                                60.0 ns (7 steps)
c: ``WR_FAIL`` after read frames of 31, 32, 34   0x80 after 32 and 34 edges   0xA0, 0xA0, 0xA0, then 0x80
and 35 edges
d: last word of each memory, register writes,    d1 failed (4 of 4)           pass
first frame after ``rst_n``, ``clk_core``
stopped
===============================================  ===========================  ===========================

At the speed grade's clocks the release 1.6 RTL failed case a at t = 1.0
to 41.8 ns (25 of 35 steps). On commit 8cb92a4 all seven cases pass at the
chip's clocks, at the speed grade's and on the derivative's RTL. The
revisions' testbench patch runs 9 ended and 9 open steps of 7.3 ns and the
four short frames in the locked testbench (``+test=reset_write``). On the
release 1.6 RTL with the patches it failed 7 of 9 ended steps and the
frames of 32 and 34 edges; on 8cb92a4 the bench check of revisions 2 and 4
passed 18 of 18 runs. The locked testbench passed 17 of 17 runs on the
chip's RTL, coverage 3 of 3 and mutants 2 of 2.

3. Layout runs
==============

The chip, the derivative and the speed grade were laid out again from the
repaired RTL. The following table gives the sign-off's slack check on each
layout (setup and hold of each data window at the slow corner, setup at the
fast corner).

=====  ===========================  ===================  ===================  ===================  ============
Run    Layout                       DAC A                DAC B                Pattern              Pattern
                                    setup / hold, slow   setup / hold, slow   setup / hold, slow   setup, fast
=====  ===========================  ===================  ===================  ===================  ============
D1     chip, repaired RTL and       +0.052 / --          +0.161 / --          -0.007 / +0.885      +0.004
       duty term
D2     chip, D1 and the forwarded   +0.160 / +0.996      +0.310 / +0.984      -0.006 / +0.807      +0.005
       clock trims
D3     chip, D2 and the repair      +0.488 / +0.730      +0.425 / +0.759      +0.196 / +0.575      +0.119
       hook
D1     derivative                   +0.227 / +0.977      +0.257 / +0.998      +0.019 / +0.895      +0.029
D3     derivative, with the hook    +0.435 / +0.838      +0.257 / +0.969      +0.163 / +0.686      +0.126
D3     speed grade                  +0.764 / +0.295      +0.769 / +0.270      +0.058 / +0.338      +0.032
=====  ===========================  ===================  ===================  ===================  ============

In D1 the clock tree stage's hold repair had padded every data path for
the 0.5 ns of hold uncertainty, about one more delay cell per pin than on
the layout of release 1.6, while the routed hold margins stayed at 0.8 ns
and more. D2 adds one dlygate4sd1_1 behind each forwarded clock's inverter
on the routed database (flow/lib/trim.tcl, the derivative's method), but the
repair stage then padded the pattern pin again through the scan net that its
register output shares. D3 gives the repair stage the router's option that
pads only endpoints under its margin (tools/hooks/angelica_seq), which left
the pad paths alone. The derivative took the same hook, at first by
inheriting the chip's hook folder through make and then by its own setting
(commit 87cbdac). Every D3 slack check passed (39 of 39 items),
with worst setup +0.119 ns (chip), +0.126 ns (derivative) and +0.032 ns
(speed grade), and worst hold +0.055, +0.069 and +0.067 ns.

4. Revisions 2 to 4
===================

Revision 2's ECO and revision 3's spares ran unchanged on the new revision
1. The ECO copies 199 cone cells (190 gates and 9 registers) and 5 buffers.
Its repair on extracted parasitics first buffered the copied nets for 50
more cells, for total slack of endpoints that met timing, against the goal
of 214 cells, and now sizes only (204 cells added, 24 resized). The spare
grid gives 77 groups of 1,463 cells, one more group at a register than on
the old layout.

Revision 4's metal change named 12 nets and one pin of the old netlists by
their synthesis and layout names. Each was found again in the new revision
3 as the net whose function over the same registers and ports equals the
old one, by exhaustive truth tables up to 19 inputs and 4,096 biased random
vectors above, with the search restricted to nets of the same support. The
following table gives the new names.

====================================  ====================================
Release 1.6                           Release 1.7
====================================  ====================================
``u_core.u_stream._1347_ Y``          ``u_core.u_stream._1357_ Y``
``u_core.u_hub.u_trigger._132_ Y``    ``u_core.u_hub.u_trigger._133_ Y``
``rebuffer11632 X``                   ``u_core._4937_ Y`` (its driver)
``u_core.u_regs._0686_ Y``            ``u_core.u_regs._1200_ Y``
``u_core.u_regs._1226_ Y``            ``u_core.u_regs._1230_ Y``
``eco1_u_core.u_regs._0702_ X``       ``eco1_u_core.u_regs._0699_ X``
``eco1_u_core.u_regs._0695_ Y`` and   ``eco1_u_core.u_regs._0641_ Y`` on
``eco1_u_core.u_regs._0722_ X``       both inputs (the whole strobe)
``eco1_u_core.u_regs._0822_ Y``       ``eco1_u_core.u_regs._0800_ Y``
``eco1_u_core.u_regs._0691_ Y``       ``eco1_u_core.u_regs._0692_ X``
``eco1_u_core.u_regs._0735_ Y``       ``eco1_u_core.u_regs._0643_ Y``
``eco1_u_core.u_regs._0777_ Y``       ``eco1_u_core.u_regs._0754_ Y``
``eco1_u_core.u_regs._0748_ A1``      ``eco1_u_core.u_regs._0732_ A1`` (tie)
====================================  ====================================

The old strobe's first half (bus_write, captured and captured_bad) has no
net of its own in the new netlist, but the whole strobe exists, so its NAND2
takes it on both inputs. The change still uses 22 spares and adds no cell;
the new ``errors[6]`` takes ``spare_53_flop_1`` in place of
``spare_52_flop_1``. The search scripts ran from the build folder and are
not kept; the sign-off's equivalence checks of revision 4 prove the result.

5. Not checked here
===================

The coincidence of ``rst_n`` with the rising edge of bit 87 itself, inside
the setup window of the held request's clock gate, was not simulated; a
runt load of the held request there is not excluded. With ``clk_core``
stopped the write path is not reset, so the rules of writes across a reset
hold only with ``clk_core`` running (interface specification, section 2.3).
The whole sign-offs of these layouts are those of the release run 1.7-M
(sign-off record, release 1.7).

6. Recording run D3-R
=====================

A change that moves the main figures must write them to runs/signoff.csv in
a run of its own, since a release run only compares them. Run D3-R ran the
checks that give those figures (bench, size, placement, routing,
constrained, exceptions, parasitics, slack and power) with ``--record`` on
the D3 layouts of all six configurations, from checkouts of commit a00e150
on the same build folder, and every check passed. The following table gives
its figures.

==============  ============  ===========  ==========  ==========  =========
Configuration   Utilization   Logic cells  Setup (ns)  Hold (ns)   Power (mW)
==============  ============  ===========  ==========  ==========  =========
Revision 1      55.39 %       22,218       +0.119      +0.055      203.78
Revision 2      55.45 %       22,305       +0.119      +0.038      203.86
Revision 3      55.93 %       22,305       +0.119      +0.038      203.87
Revision 4      55.93 %       22,321       +0.119      +0.046      203.90
Derivative      55.79 %       21,612       +0.126      +0.069      203.97
Speed grade     55.06 %       22,441       +0.032      +0.067      205.02
==============  ============  ===========  ==========  ==========  =========

Setup is the worst over every mode and corner, the pattern window at the
fast corner in each configuration. Power is that of the sustained workload
at the typical corner, 171.7 mW of it in the pads.
