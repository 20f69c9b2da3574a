.. ===========================================================================
.. compact_signoff.rst : runs CS1 and CS2, whole sign-offs of the derivative
.. ===========================================================================

=====================================================
Runs CS1 and CS2: whole sign-offs of the derivative
=====================================================

Run CS1
=======

Run CS1 is ``signoff run signoff/angelica_seq_compact.toml -j 8`` on the
final layout of run L4 (flow of commit 86e1b2a), from 10:02 to 10:55. It
passed 30 checks and failed one, ``record``, because ``runs/signoff.csv``
held no row of the derivative yet:

::

    PASS  drc          3 of 3 items passed, 3062 s
    PASS  lvs          24 of 24 items passed, 1670 s
    PASS  mutants      2 of 2 items passed, 1230 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for angelica_seq_compact: run once with --record, and commit it
    SIGNOFF FAIL angelica_seq_compact (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

A second run with ``--only bench,size,placement,routing,power,slack,
exceptions,constrained,sdc --record`` wrote the 17 main figures, equal to
those of CS1, into ``runs/signoff.csv``. No whole run has been made since,
so the derivative has not yet given ``SIGNOFF PASS`` in one run.

The following table gives the main figures of CS1.

==================================  ===============================================
Figure                              CS1
==================================  ===============================================
Setup, slow corner with OCV         +0.492 ns (SRAM read of ``u_wave_b.u_bank_0``)
Hold, slow and fast                 +0.092 ns (fast)
Port windows, worse corner          DAC A +1.146 / +1.043 ns, DAC B +1.173 /
                                    +0.975 ns, pattern +0.639 / +0.958 ns
Scan shift                          setup +9.371 ns, hold +0.092 ns
Utilization                         55.75 % (cells 646,289 um2, SRAM 1,469,833 um2,
                                    core 3,795,598 um2)
Die                                 2,670 um square, 7,128,900 um2
Static IR drop                      0.748 % VDD, 0.493 % VSS
Power, sustained workload           203.5 mW (pads 171.7 mW)
Wire, vias                          3,020,456 um, 256,933, none on TopMetal2
DRC, LVS, antennas                  0 violations, clean, 0
Coverage, mutants                   100 % lines and branches; 26 of 30, 17 of 20
Cells                               21,503 logic cells (synthesis), 32,359 placed
==================================  ===============================================

The project's own checks were then run on the same layout and sign-off
outputs, each with its bad-input case (22 targets). All passed but
``latency-sdf``, which passes at the slow corner (worst 6.81 sample clocks,
all edges within 0.040 ns) and fails at the fast corner at one trigger phase
of 40:

::

    FAIL [118348.875 ns] trig[3] phase 8.875 ns: first sample captured at edges A 6, B 7, pattern 6
    CLOCK DAC A forwarded clock pin 2.975 ns after the first clk_sample edge, high for 4.118 ns at least
    CLOCK DAC B forwarded clock pin 3.002 ns after the first clk_sample edge, high for 4.114 ns at least
    SPREAD corner fast: 0.021 ns between the three edges at worst

The three buses change within 21 ps, on one sample clock. The miss is a
fault of the testbench of that release: it counted each bus's forwarded
clock edges from the trigger pin's edge, and DAC B's forwarded clock reaches
its pin 27 ps after DAC A's, so at that phase one DAC B edge fell after the
trigger that the DAC A edge preceded and got a higher index for the same
``clk_sample`` edge. With DAC B's clock made 27 ps earlier in a copy of the
SDF, the fast corner passed. The testbench of release 1.6 labels each
forwarded edge by the ``clk_sample`` edge that launched it, so the verdict
no longer depends on where the trigger falls within the pins' spread. The flow sets the delay behind
each clock inverter (1.781 ns on all three at the slow corner), not the
arrival at the pins; on the chip the three arrivals differ by at most 3 ps.
The miss stood in ``signoff/pending`` until run CS2, on a layout that
brings the arrivals together, passed. The bonding diagram gives the
longest bond wire as 4.69 mm (pin 67), against 4.61 mm on the chip.

Run CS2
=======

Run CS2 is ``make compact-signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=12
NUM_THREADS=8`` on the flow of commit 8f21f74, whose repair stage puts the
forwarded clock trims of run L8 into the routed database (see the layout
record, section 4). It rebuilt the layout from the floorplan, ran the whole
sign-off with ``--record`` from 16:05 to 17:13 and then the own checks, and
took 83 minutes:

::

    PASS  lvs          24 of 24 items passed, 1894 s
    PASS  drc          3 of 3 items passed, 3452 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 106 s
    SIGNOFF PASS angelica_seq_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

``record`` is not applicable in a run that writes the record. The main
figures moved by less than 0.01 % from those of CS1 (cell area 646,307 um2,
power 203.498 mW, wire 3,020,477 um); setup, hold and the die are equal.
The following table gives the figures that moved, from the sign-off
reports and ``runs/timing_paths_compact.rst``, which the run's excerpts
now write.

==================================  =========================  =========================
Figure                              CS1                        CS2
==================================  =========================  =========================
DAC A window, setup / hold          +1.146 / +1.043 ns         +1.178 / +0.958 ns
Pattern window, setup / hold        +0.639 / +0.958 ns         +0.665 / +0.937 ns
Forwarded pins apart, slow / fast   63 / 32 ps                 35 / 8 ps
Placed cells                        32,359                     32,361
==================================  =========================  =========================

All 22 own checks and bad-input cases passed but ``timing-excerpts-level``,
which compared the run's excerpts with those of CS1, committed then; with
the excerpts written from CS2 (``make compact-timing-excerpts-level-record
RUN=CS2``) it passed. The SDF latency check passed at both corners (worst
6.81 sample clocks slow, 6.29 fast; all edges on one forwarded clock edge).

The sign-off's IR check, version 1.6d, again solved VDD and VSS alone
(``ir/`` holds those two nets), so the ``io_supply`` row stays in
``signoff/pending`` with ``make check-dc-current`` in its place, which
passed.

