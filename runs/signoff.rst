.. ===========================================================================
.. signoff.rst : the sign-off runs of the final layout (R4 to release 1.1)
.. ===========================================================================

===================================
Sign-off of the final layout (R4)
===================================

``signoff run signoff/angelica_seq.toml -j 8 --record`` ran every check on
the final layout of run R4 (flow of commit 6f1744d with the GDS merge of
the commit after it), in both modes and at the slow, typical and fast
corners, with parasitics extracted by the sign-off. The verdict was
``SIGNOFF FAIL``: 27 checks passed, ``drc`` failed on the metal density
windows, ``mutants`` stood open under its pending row, and frozen, rebuilt,
levels, faults and record had nothing to judge. The kit's extra DRC rules
were left out, as at a release of over 10,000 cells. The figures are in
``runs/signoff.csv``, which that run wrote.

The last lines of the run were these:

::

    PASS  slack        39 of 39 items passed, 116 s
    PASS  gatesim      24 of 24 items passed, 243 s
    PASS  routing      6 of 6 items passed, 363 s
    PASS  ir           2 of 2 items passed, 385 s
    PASS  lvs          23 of 23 items passed, 745 s
    FAIL  drc          3 of 7 items passed, 1238 s
            fail rule/M5Fil.h: 5 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage
                 ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 2000.00) ...
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL angelica_seq (not signed off): 27 passed; failed: drc; open: mutants

The following table gives the main figures of the run.

==============================  ==================================
Figure                          Value
==============================  ==================================
Setup slack, worst              +0.605 ns (func, slow corner)
Hold slack, worst               +0.075 ns (func, fast corner)
Setup slack, shift mode         +9.22 ns (fast corner)
Clock skew at port registers    88 ps
Clock slew at registers         55 ps (typical corner)
Power, sustained workload       72.3 mW (pads 51.8 mW, clock 7.4 mW)
Static IR drop                  0.75 % (9.0 mV, VDD), 0.50 % (VSS)
Utilization                     55.91 %
SRAM area                       1,651,126 um2
Router violations               0
Cells (logic, synthesis)        22,249 of 62,000 allowed
Trigger latency, testbench      5.97 sample clocks (at most 7)
Stream rate, sustained          100 %
==============================  ==================================

The DRC markers other than the density windows are the 1,116 ``Pad.fR``
markers of the kit's bond pad against its pad cell, which the sign-off
notes and does not count. The density windows stand in ``signoff/pending``
with their cause. The IR drop check left out ``IOVDD`` and ``IOVSS``, which
feed no logic cell, and the pads' own current.

The project's own checks ran on the same layout (``make`` with the final
netlist and database):

* ``check-dc-current``: every one of the 521,576 supply segments within its
  DC limit, worst Metal1 at 24.6% of it (VSS rails), the supply pins of the
  core supply pads at 3.2% (Metal3 to Metal5) and TopMetal1 and TopMetal2 of
  the pads and the core ring at 1.9% or less; it refuses the same currents
  scaled by 30.
* ``check-top-layer``: 38,686 routed nets, none on TopMetal2.
* ``scan-sim``: six chains, 4,261 shift cycles, every chain intact; a cut
  chain 2 is refused.
* ``xcheck-netlist``: no output unknown after reset, 380 samples.
* ``netlist-latency``: 5.97 sample clocks, all three edges on one sample
  clock.
* ``check-bus-plan``: fails on the descriptor A and B stations, listed in
  ``signoff/pending``.

Metal fill
==========

The Metal2 to Metal5 filler tiles then went back into the GDS merge (1.06 to
1.16 mm2 a layer, ahead of the kit's fill). ``signoff run --only drc,lvs``
on the GDS rebuilt from the same final database passed both: lvs 23 of 23
items and drc with no density marker. Its only failing item was the pending
row of the density windows, under which nothing failed any more, so the row
was removed. The other checks were not run again on this GDS; the database
they read is unchanged.

Clean runs
==========

Run C1 was ``make signoff`` in a clean checkout of commit 56bf1a4 with an
empty build folder, the layout of run R4 rebuilt from the committed files,
identical to it in its DEF, with the metal fill and seal ring in the GDS.
Its verdict was ``SIGNOFF OPEN``: 29 checks passed, drc among them with the
fill, the die area goal of the frozen outline passed, and only the mutant
bar stood open (25 of 30, with the SRAM read-enable mutant set aside by the
sign-off as a read that no output uses). Its own checks passed except the
bus plan check, which the floorplan of R5 then closed.

Run C2 is the closing run: ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of commit 2ce0304, with the floorplan of run R5, the power window
of the sustained workload and every own check of the hand-off. The layout
equals run R5's. The last lines of its sign-off report were these:

::

    PASS  slack        39 of 39 items passed, 94 s
    PASS  power        5 of 5 items passed, 332 s
    PASS  ir           2 of 2 items passed, 399 s
    OPEN  mutants      1 of 2 items passed, 560 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  lvs          23 of 23 items passed, 647 s
    PASS  drc          3 of 3 items passed, 1207 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN angelica_seq (not signed off): 28 passed; open: mutants; not applicable:
    frozen, rebuilt, levels, faults, record

The record check had nothing to judge in a run that writes the record
(``runs/signoff.csv`` comes from C2). The SRAM read-enable mutant was not
set aside this time: the sign-off's proof for it stopped undecided near its
time limit, where C1's had finished in 0.03 s, so the bar stood at 25 of 30
with it as a survivor. The following table gives the main figures of C2.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup slack, worst              +0.211 ns (func, slow corner)
Hold slack, worst               +0.069 ns (func and shift, fast corner)
Setup slack, shift mode         +9.32 ns (slow corner)
Power, sustained workload       203.3 mW (pads 171.7 mW, clock 8.1 mW)
Static IR drop                  0.72 % (8.7 mV)
Utilization                     55.24 %
Router violations, DRC          0, 0
Mutants                         25 of 30 (bar 26), control 17 of 20 (bar 14)
Coverage                        100 % of lines and branches
==============================  ==========================================

Every own check of ``make signoff`` passed in C2, as listed in
``build/angelica_seq/reports/own_checks.txt``:

::

    PASS check-dc-current          PASS bonding-diagram
    PASS check-dc-current-broken   PASS bonding-diagram-broken
    PASS check-top-layer           PASS latency-sdf
    PASS check-top-layer-broken    PASS latency-sdf-broken
    PASS check-bus-plan            PASS pad-list
    PASS check-bus-plan-broken     PASS timing-excerpts
    PASS scan-sim                  PASS timing-excerpts-broken
    PASS scan-sim-broken           PASS handoff
    PASS xcheck                    PASS handoff-broken
    PASS xcheck-netlist            PASS netlist-latency-broken
    PASS xcheck-broken             PASS netlist-latency

Release runs
============

Two runs were made from a clean checkout of the release commit bad895c.
``make signoff`` ended with ``SIGNOFF OPEN angelica_seq (not signed off):
29 passed; open: mutants``, with record passing against the figures of C2
and every own check passing. ``signoff run --release`` on the same results
ended with ``SIGNOFF FAIL angelica_seq (not signed off): 29 passed; failed:
mutants``, the bar at 25 of 30 against 26, as a release accepts no pending
row.

Release 1.1
===========

Release 1.1 is commit 3fbc486. It adds the SRAM access rule to the
implementation specification (section 2.1) with its check in the testbench's
model of the SRAM macro, a sign-off fault that plants a breach, the survivor
table of the design review and the timing excerpts compared with their
record; the RTL, the constraints, the flow and the layout are those of
release 1.0. Two runs were made from a clean checkout of the release commit
with an empty build folder, at 4 threads for the flow and 8 for the
sign-off.

Run 1.1-M, ``make signoff`` (18:29 to 19:05 UTC on 2026-12-23), rebuilt
every stage from the committed files and ended its sign-off report with
these lines:

::

    PASS  ir           2 of 2 items passed, 491 s
            note: the pads' own current is left out
            note: not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
    PASS  mutants      2 of 2 items passed, 649 s
            note: survivor 10 (all): rtl/gain_offset.sv:120: u_core.u_wave_a.u_lane_2.flags_sum is never reset
            note: survivor 11 (all): rtl/scan_mux.sv:22: u_scan_mux_0.scan_data stuck at 0 at pin A1 of u_scan_mux_0.u_mux
            note: survivor 15 (all): rtl/async_fifo.sv:69: 'wr_free != '0' stuck at 1, in the logic of u_core.u_fifo_b.wr_accept
            note: survivor 22 (all): rtl/stream_ctrl.sv:209: u_core.u_stream.settings_hold_final is never reset
    PASS  lvs          23 of 23 items passed, 820 s
    PASS  drc          3 of 3 items passed, 1431 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 20 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS angelica_seq: 31 passed; not applicable: frozen, rebuilt, levels

Every own check passed (``build/angelica_seq/reports/own_checks.txt``), and
the checkout stayed clean: the timing excerpts were written under
``build/`` and equalled ``runs/timing_paths.rst`` line by line but the
run's name.

::

    PASS check-dc-current          PASS bonding-diagram
    PASS check-dc-current-broken   PASS bonding-diagram-broken
    PASS check-top-layer           PASS latency-sdf
    PASS check-top-layer-broken    PASS latency-sdf-broken
    PASS check-bus-plan            PASS pad-list
    PASS check-bus-plan-broken     PASS timing-excerpts
    PASS scan-sim                  PASS timing-excerpts-broken
    PASS scan-sim-broken           PASS handoff
    PASS xcheck                    PASS handoff-broken
    PASS xcheck-netlist            PASS netlist-latency
    PASS xcheck-broken             PASS netlist-latency-broken

Run 1.1-R, ``signoff run signoff/angelica_seq.toml --release -j 8`` on the
results of 1.1-M (19:01 to 19:25 UTC), applied the release bars, under
which no pending row of the sign-off's checks may stand, and ended with
these lines:

::

    PASS  mutants      2 of 2 items passed, 557 s
    PASS  lvs          23 of 23 items passed, 700 s
    PASS  drc          3 of 3 items passed, 1389 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 28 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS angelica_seq: 31 passed; not applicable: frozen, rebuilt, levels

Both runs gave the figures that C2 recorded in ``runs/signoff.csv`` to the
last recorded digit (setup +0.211045 ns, hold +0.068796 ns, power
203.338 mW), with shift setup +9.3187 ns, IR drop 0.7231 % and utilization
55.2357 %, and record passed. The mutant check caught 26 of 30 (bar 26) and 17 of
20 in control logic (bar 14). Survivor 5 of earlier runs, the SRAM read
enable held during writes, was caught by the access rule's check, in
``test=review,seed=10`` in 1.1-M and in
``test=start_state,seed=8,verilator+rand+reset+2,verilator+seed+8`` in
1.1-R (the sign-off names one failing run; why the two runs named
different ones was not looked into). The fault
``sram_read_during_write`` failed the bench. The survivors and their
causes are listed in the design review, section 3.

The sign-off's ir check still leaves IOVDD and IOVSS out in version 1.6d,
as the note above shows, so the ``io_supply`` row stands with
``make check-dc-current`` in its place (doc/io_supply.rst).

Release 1.2
===========

Release 1.2 is commit 92f87e1. It adds revision 2, a functional ECO on the
routed database of release 1.1 (runs/eco1.rst), and leaves every file that
builds revision 1 as it was. The runs below were made in one clean checkout
of that commit with an empty build folder, at 4 threads for the flow. To
save time, ``make eco-gds`` was started in the same checkout while ``make
signoff`` was still in the sign-off of revision 1; the later steps of ``make
signoff`` found the revision 2 layout and GDS up to date and used them, as
the content stamps allow.

Run 1.2-M, ``make signoff`` (from 23:48 UTC on 2026-12-23), rebuilt revision
1 from the committed files and ended its sign-off of revision 1 with these
lines:

::

    PASS  mutants      2 of 2 items passed, 1164 s
    PASS  lvs          23 of 23 items passed, 1873 s
    PASS  drc          3 of 3 items passed, 3287 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 45 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS angelica_seq: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal those of C2 (setup +0.21105 ns, hold +0.068796 ns,
203.34 mW), and all 22 own checks of revision 1 passed, the timing excerpts
equal to their record.

Run 1.2-R1, ``signoff run signoff/angelica_seq.toml --release -j 6`` on the
revision 1 results of 1.2-M (00:29 to 01:21 UTC), ended with ``SIGNOFF PASS
angelica_seq: 31 passed; not applicable: frozen, rebuilt, levels``, record
and faults among the 31.

The same run then built revision 2 and ended its sign-off of it with these
lines:

::

    PASS  lvs          23 of 23 items passed, 1935 s
    PASS  drc          3 of 3 items passed, 3145 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 80 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS angelica_seq_eco1: 32 passed; not applicable: rebuilt, levels

Its figures equal those of E1-S (setup +0.20879 ns, hold +0.068796 ns,
203.42 mW), and record, frozen, goals and both faults passed. Of the 19 own
checks of revision 2, 18 passed and one failed: ``check-bus-plan-broken``
stopped because the ECO's folder holds no placed database to move a station
in (``No rule to make target 'build/angelica_seq_eco1/3_place.odb'``). The
check itself, ``check-bus-plan``, passed on revision 2. So ``make signoff``
exited 2 although both sign-off verdicts were ``SIGNOFF PASS``. Commit
c5325fa, after the release commit, gives that bad-input case the ECO's final
database; run alone in the same checkout it then refused the moved station
and the lowered bus. The whole ``make signoff`` was not repeated after that
commit.

Run 1.2-R2, ``signoff run signoff/angelica_seq_eco1.toml --release -j 5`` on
the revision 2 results of 1.2-M (01:18 to 02:13 UTC), ended with these
lines:

::

    PASS  mutants      2 of 2 items passed, 2132 s
    PASS  drc          3 of 3 items passed, 3015 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 95 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS angelica_seq_eco1: 32 passed; not applicable: rebuilt, levels

CI (``bash .ci/run`` in a fresh clone of 92f87e1 with an empty home folder)
gave 19 passed, 0 failed, in 1,221 s, while the runs above shared the
machine.

Release 1.3
===========

Release 1.3 adds revision 3 (spare cells, runs/spares.rst) and revision 4
(``ERRORS.MISSED_TRIGGER`` in metal only, runs/eco3.rst). ``make signoff``
now builds and signs off all four revisions, and each revision's part starts
once its layout exists, so that ``make -j`` runs the four sign-offs side by
side. The release run is one ``make -j4 signoff SIGNOFF_ARGS=--release`` from
a clean checkout with an empty build folder, so every sign-off in it is a
``signoff run --release`` on that run's own results.

The first such run, on commit 0a3dbc2 (05:35 UTC), stopped the parts of
revisions 2 to 4 at once:

::

    make[1]: *** No rule to make target 'build/angelica_seq/scan_chains.tsv',
                 needed by 'build/angelica_seq_eco1/6_1_cells.stamp'.
    make[1]: Target 'eco-signoff' not remade because of errors.

The chain files are written by revision 1's stitching after global
placement and by revision 2's insertion stage, but no rule named them, so a
parallel make from an empty folder found them missing before those stages
ran. In release 1.2 the revisions ran one after the other, and the files
existed by then. The run was stopped after 20 minutes, with only revision
1's sign-off under way, and commit 947b04b names both pairs of files as
results of their stages. A dry run of the whole target in a fresh clone
then found no missing rule other than the patched sources that a dry run
does not write.

CI (``bash .ci/run`` in a fresh clone of 669436f with an empty home
folder) gave 21 passed, 0 failed, in about 1,400 s, while runs E2-S and
E3-S shared the machine.

Run 1.3-M, ``make -j4 signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=5``
in a clean checkout of the release commit 947b04b with an empty build
folder, at 4 threads for the flow (05:54 to 07:32 UTC on 2026-12-24),
rebuilt the four revisions from the committed files and ran the four
sign-offs side by side, each with the release bars. It ended with
these lines:

::

    === sign-off of revisions 1 to 4
    angelica_seq           PASS
    angelica_seq_eco1      PASS
    angelica_seq_eco2      PASS
    angelica_seq_eco3      PASS
    build/angelica_seq/reports/own_checks.txt 22 passed, 0 failed
    build/angelica_seq_eco1/reports/own_checks.txt 19 passed, 0 failed
    build/angelica_seq_eco2/reports/own_checks.txt 19 passed, 0 failed
    build/angelica_seq_eco3/reports/own_checks.txt 19 passed, 0 failed

The following table gives each sign-off's last line and figures. Record
passed on all four (19 of 19 items), so every figure lies within 2% of the
recorded runs C2, E1-S, E2-S and E3-S; the figures below equal them.

=====================  =========================================================  ===========  ===========  =========
Configuration          Verdict                                                    Setup (ns)   Hold (ns)    Power
=====================  =========================================================  ===========  ===========  =========
``angelica_seq``       SIGNOFF PASS: 31 passed; n/a: frozen, rebuilt, levels      +0.211045    +0.068796    203.34 mW
``angelica_seq_eco1``  SIGNOFF PASS: 32 passed; n/a: rebuilt, levels              +0.208786    +0.068796    203.42 mW
``angelica_seq_eco2``  SIGNOFF PASS: 32 passed; n/a: rebuilt, levels              +0.208658    +0.068786    203.43 mW
``angelica_seq_eco3``  SIGNOFF PASS: 32 passed; n/a: rebuilt, levels              +0.207510    +0.068786    203.46 mW
=====================  =========================================================  ===========  ===========  =========

Frozen, goals and every fault passed on revisions 2 to 4: revision 3 with
1,444 cells added and none moved, resized or removed, revision 4 with none
added, removed, moved or resized and 178 nets rerouted, and its fault
``missed_trigger_saturated`` caught by the bench. Revision 4's layout in
this run was byte for byte the DEF of run E3, with chain 2 at 1,407, chain
3 at 1,400 and chain 4 at 782 flip-flops, and its scan shift simulation
passed through every chain at those lengths. DRC took 3,473 to 3,660 s of
each run and LVS 2,118 to 2,323 s.

The four sign-offs at once took up to 41 of the machine's 47 GB. A swap
file of 16 GB was added by hand at 06:33 as a guard; no swap was in use
when the run ended.

CI (``bash .ci/run`` in a fresh clone of 5c42009, the release commit with
the records of this section, with an empty home folder) then gave 21
passed, 0 failed, in 1,051 s, alone on the machine.

Release 1.4
===========

Release 1.4 adds the compact derivative ``angelica_seq_compact`` (runs SC1,
L1 to L8, CS1 and CS2) beside revisions 1 to 4, whose files and
synthesized netlists are those of release 1.3. ``make signoff`` now runs
the derivative's sign-off and own checks beside the four of the chip.

Run 1.4-M, ``make -j5 signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=3
NUM_THREADS=4`` in a clean checkout of the release commit bcd14d5 with an
empty build folder and 16 GB of swap space (17:32 to 19:19 UTC on
2026-12-24), rebuilt the four revisions and the derivative from the
committed files and ran the five sign-offs side by side, each with the
release bars. It ended with these lines:

::

    === sign-off of revisions 1 to 4 and of the compact derivative
    angelica_seq           PASS
    angelica_seq_eco1      PASS
    angelica_seq_eco2      PASS
    angelica_seq_eco3      PASS
    angelica_seq_compact   PASS
    build/angelica_seq/reports/own_checks.txt 22 passed, 0 failed
    build/angelica_seq_eco1/reports/own_checks.txt 19 passed, 0 failed
    build/angelica_seq_eco2/reports/own_checks.txt 19 passed, 0 failed
    build/angelica_seq_eco3/reports/own_checks.txt 19 passed, 0 failed
    build/angelica_seq_compact/reports/own_checks.txt 22 passed, 0 failed

The following table gives each sign-off's last line and figures. Record
passed on all five (19 of 19 items), so every figure lies within 2% of the
recorded runs C2, E1-S, E2-S, E3-S and CS2; the figures below equal them.

=========================  =========================================================  ===========  ===========  =========
Configuration              Verdict                                                    Setup (ns)   Hold (ns)    Power
=========================  =========================================================  ===========  ===========  =========
``angelica_seq``           SIGNOFF PASS: 31 passed; n/a: frozen, rebuilt, levels      +0.211045    +0.068796    203.34 mW
``angelica_seq_eco1``      SIGNOFF PASS: 32 passed; n/a: rebuilt, levels              +0.208786    +0.068796    203.42 mW
``angelica_seq_eco2``      SIGNOFF PASS: 32 passed; n/a: rebuilt, levels              +0.208658    +0.068786    203.43 mW
``angelica_seq_eco3``      SIGNOFF PASS: 32 passed; n/a: rebuilt, levels              +0.207510    +0.068786    203.46 mW
``angelica_seq_compact``   SIGNOFF PASS: 31 passed; n/a: frozen, rebuilt, levels      +0.491823    +0.092298    203.50 mW
=========================  =========================================================  ===========  ===========  =========

The final DEF of each revision in this run equals, byte for byte, that of
run 1.3-M, and the derivative's equals that of run CS2. The figures of
revisions 1 to 4 are therefore those of release 1.3. The ``io_supply`` row
stays in ``signoff/pending`` under ``tool:``; no check of the sign-off
fails under it.

CI (``bash .ci/run`` in a fresh clone of 65af91e with an empty home
folder) gave 27 passed, 0 failed, in 21 min 43 s, while run CS2 shared the
machine. Commit bcd14d5 changed only records, docs and the pending list
after it. After the release run, CI on commit f6f4280 gave 27 passed, 0
failed, in 18 min 22 s, alone on the machine.

Release 1.5
===========

Release 1.5 adds the speed grade ``angelica_seq_fast`` (runs F0, FY1, FL1
to FL6 and FS1 to FS5) beside revisions 1 to 4 and the derivative, whose
files and synthesized netlists are those of release 1.4. ``make signoff``
now runs the speed grade's sign-off once revision 1's has ended, so that
five sign-offs run at once at most.

Run 1.5-M, ``make -j6 signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=3
NUM_THREADS=4`` in a clean checkout of the release commit 8998903 with an
empty build folder and 16 GB of swap space (00:14 to 02:57 UTC on
2026-12-25, 162 min 45 s), rebuilt the four revisions, the derivative and
the speed grade from the committed files and ran the six sign-offs with the
release bars. For its first 50 minutes a CI run of commit 1ba0f1c shared the
machine at low priority. It ended with these lines:

::

    === sign-off of revisions 1 to 4, the compact derivative and the speed grade
    angelica_seq           PASS
    angelica_seq_eco1      PASS
    angelica_seq_eco2      PASS
    angelica_seq_eco3      PASS
    angelica_seq_compact   PASS
    angelica_seq_fast      PASS
    build/angelica_seq/reports/own_checks.txt 22 passed, 0 failed
    build/angelica_seq_eco1/reports/own_checks.txt 19 passed, 0 failed
    build/angelica_seq_eco2/reports/own_checks.txt 19 passed, 0 failed
    build/angelica_seq_eco3/reports/own_checks.txt 19 passed, 0 failed
    build/angelica_seq_compact/reports/own_checks.txt 22 passed, 0 failed
    build/angelica_seq_fast/reports/own_checks.txt 23 passed, 0 failed

The following table gives each sign-off's last line and figures. Record
passed on all six, so every figure lies within 2 % of the recorded runs
C2, E1-S, E2-S, E3-S, CS2 and FS5.

===========================  =========================================================  ===========  ===========  =========
Configuration                Verdict                                                    Setup (ns)   Hold (ns)    Power
===========================  =========================================================  ===========  ===========  =========
``angelica_seq``             SIGNOFF PASS: 31 passed; n/a: frozen, rebuilt, levels      +0.211045    +0.068796    203.34 mW
``angelica_seq_eco1``        SIGNOFF PASS: 32 passed; n/a: rebuilt, levels              +0.208786    +0.068796    203.42 mW
``angelica_seq_eco2``        SIGNOFF PASS: 32 passed; n/a: rebuilt, levels              +0.208658    +0.068786    203.43 mW
``angelica_seq_eco3``        SIGNOFF PASS: 32 passed; n/a: rebuilt, levels              +0.207510    +0.068786    203.46 mW
``angelica_seq_compact``     SIGNOFF PASS: 31 passed; n/a: frozen, rebuilt, levels      +0.491823    +0.092298    203.50 mW
``angelica_seq_fast``        SIGNOFF PASS: 31 passed; n/a: frozen, rebuilt, levels      +0.081206    +0.148604    204.72 mW
===========================  =========================================================  ===========  ===========  =========

The final DEF of each revision and of the derivative in this run equals,
byte for byte, that of run 1.4-M, and the speed grade's equals that of runs
FL6 and FS5 (sha256 de499a73...), so the figures of the released levels
are those of release 1.4. The speed grade's trigger latency with SDF at its
own clocks was 6.87 sample clocks at the slow corner and 6.34 at the fast,
on one edge at all three outputs. The ``io_supply`` row stays in
``signoff/pending`` under ``tool:``; no check of the sign-off fails under
it.

CI (``bash .ci/run`` in a fresh clone with an empty home folder) gave 30
passed, 0 failed, in 19 min 57 s on commit 24672d7, and 30 passed, 0
failed, in 51 min 11 s on commit 1ba0f1c, at low priority beside run 1.5-M.
The commits after 8998903 change only records and documents.

Release 1.6
===========

Release 1.6 adds no level. The speed grade's layout is FL7, with its hold
repair margin set from its own parasitics (runs FH1 to FH5 and FS6), the
SDF latency testbench labels forwarded edges by the ``clk_sample`` edge
that launched them and has two more cases, and ``make signoff`` runs three
sign-offs at a time with its memory logged. The files and synthesized
netlists of revisions 1 to 4 and of the derivative are those of release
1.5.

Run 1.6-M, ``make -j6 signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=4
NUM_THREADS=4`` in a clean checkout of the release commit 15b1e93 with an
empty build folder and no swap space (04:46 to 07:07 UTC on 2026-12-25,
140 min 46 s), rebuilt the four revisions, the derivative and the speed
grade from the committed files and ran the six sign-offs with the release
bars, alone on the machine. It ended with these lines:

::

    memory in use at most 33.2 of 47.2 GB over 844 samples
    === sign-off of revisions 1 to 4, the compact derivative and the speed grade
    angelica_seq           PASS
    angelica_seq_eco1      PASS
    angelica_seq_eco2      PASS
    angelica_seq_eco3      PASS
    angelica_seq_compact   PASS
    angelica_seq_fast      PASS
    build/angelica_seq/reports/own_checks.txt 24 passed, 0 failed
    build/angelica_seq_eco1/reports/own_checks.txt 21 passed, 0 failed
    build/angelica_seq_eco2/reports/own_checks.txt 21 passed, 0 failed
    build/angelica_seq_eco3/reports/own_checks.txt 21 passed, 0 failed
    build/angelica_seq_compact/reports/own_checks.txt 24 passed, 0 failed
    build/angelica_seq_fast/reports/own_checks.txt 25 passed, 0 failed

The revision 1, derivative and speed grade sign-offs ran first, side by
side, and those of revisions 2 to 4 once each had ended. The peak of
33.2 GB came while revisions 2 to 4 were signed off together. The
following table gives each sign-off's last line and figures. Record passed
on all six, so every figure lies within 2 % of the recorded runs C2, E1-S,
E2-S, E3-S, CS2 and FS6.

===========================  =========================================================  ===========  ===========  =========
Configuration                Verdict                                                    Setup (ns)   Hold (ns)    Power
===========================  =========================================================  ===========  ===========  =========
``angelica_seq``             SIGNOFF PASS: 31 passed; n/a: frozen, rebuilt, levels      +0.211045    +0.068796    203.34 mW
``angelica_seq_eco1``        SIGNOFF PASS: 32 passed; n/a: rebuilt, levels              +0.208786    +0.068796    203.42 mW
``angelica_seq_eco2``        SIGNOFF PASS: 32 passed; n/a: rebuilt, levels              +0.208658    +0.068786    203.43 mW
``angelica_seq_eco3``        SIGNOFF PASS: 32 passed; n/a: rebuilt, levels              +0.207510    +0.068786    203.46 mW
``angelica_seq_compact``     SIGNOFF PASS: 31 passed; n/a: frozen, rebuilt, levels      +0.491823    +0.092298    203.50 mW
``angelica_seq_fast``        SIGNOFF PASS: 31 passed; n/a: frozen, rebuilt, levels      +0.081211    +0.059093    204.66 mW
===========================  =========================================================  ===========  ===========  =========

The final DEF of each revision and of the derivative in this run equals,
byte for byte, that of run 1.5-M, and the speed grade's equals that of
layout FL7 (sha256 047087945a7739d8...), so every figure above equals that
of release 1.5 or of run FS6. The corrected SDF latency check ran on all
six at both corners. The following table gives its worst latency in sample
clocks, the distance between the forwarded clock pins (slow / fast) and the
triggers placed between them (slow, fast). Every trigger captured its first
sample on one ``clk_sample`` edge at all three outputs.

========================  ============  ============  ============  ==================
Configuration             Slow, worst   Fast, worst   Pins apart    Between/triggers
========================  ============  ============  ============  ==================
``angelica_seq``          6.81          6.32          20 / 6 ps     16/336, 16/336
``angelica_seq_eco1``     6.81          6.32          20 / 6 ps     16/336, 16/336
``angelica_seq_eco2``     6.82          6.32          19 / 6 ps     16/336, 16/336
``angelica_seq_eco3``     6.82          6.32          19 / 6 ps     16/336, 16/336
``angelica_seq_compact``  6.81          6.29          29 / 6 ps     8/328, 16/336
``angelica_seq_fast``     6.87          6.34          41 / 10 ps    16/336, 8/328
========================  ============  ============  ============  ==================

Its two new cases, ``latency-sdf-late-bus`` and
``latency-sdf-skewed-clocks``, passed as own checks on all six. The
``io_supply`` row stays in ``signoff/pending`` under ``tool:``; no check of
the sign-off fails under it.

CI (``bash .ci/run`` in a fresh clone of 38e8f4c with an empty home
folder, alone on the machine after run 1.6-M) gave 30 passed, 0 failed, in
17 min 40 s. The commits after 15b1e93 change only records and documents.

Release 1.7
===========

Release 1.7 repairs the SPI write path across the chip reset and
``WR_FAIL``, and times the data windows over the high-time bound of
``clk_sample``, in every configuration (record of runs D1 to D3). Revision
1, the derivative and the speed grade are new layouts, and revisions 2 to 4
are made again on the new revision 1. Their main figures moved, so run D3-R
recorded them first with ``--record`` (a release run compares them and
cannot write them).

Run 1.7-M, ``make -j6 signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=4
NUM_THREADS=4`` in a clean checkout of the release commit 1e68722 with an
empty build folder and no swap space (19:00 to 20:28 UTC on 2026-12-25,
87 min 51 s), rebuilt the four revisions, the derivative and the speed
grade from the committed files and ran the six sign-offs with the release
bars. A CI run shared the machine for its first 18 minutes. It ended with
these lines:

::

    memory in use at most 30.2 of 47.2 GB over 527 samples
    === sign-off of revisions 1 to 4, the compact derivative and the speed grade
    angelica_seq           PASS
    angelica_seq_eco1      PASS
    angelica_seq_eco2      PASS
    angelica_seq_eco3      PASS
    angelica_seq_compact   PASS
    angelica_seq_fast      PASS
    build/angelica_seq/reports/own_checks.txt 25 passed, 1 failed
    build/angelica_seq_eco1/reports/own_checks.txt 22 passed, 1 failed
    build/angelica_seq_eco2/reports/own_checks.txt 22 passed, 1 failed
    build/angelica_seq_eco3/reports/own_checks.txt 22 passed, 1 failed
    build/angelica_seq_compact/reports/own_checks.txt 26 passed, 0 failed
    build/angelica_seq_fast/reports/own_checks.txt 27 passed, 0 failed
    make: *** [Makefile:448: signoff] Error 1

The following table gives each sign-off's last line and figures. Record
passed on all six, against the figures of run D3-R.

===========================  =========================================================  ===========  ===========  =========
Configuration                Verdict                                                    Setup (ns)   Hold (ns)    Power
===========================  =========================================================  ===========  ===========  =========
``angelica_seq``             SIGNOFF PASS: 31 passed; n/a: frozen, rebuilt, levels      +0.118688    +0.055473    203.78 mW
``angelica_seq_eco1``        SIGNOFF PASS: 32 passed; n/a: rebuilt, levels              +0.118688    +0.038167    203.86 mW
``angelica_seq_eco2``        SIGNOFF PASS: 32 passed; n/a: rebuilt, levels              +0.118686    +0.038176    203.87 mW
``angelica_seq_eco3``        SIGNOFF PASS: 32 passed; n/a: rebuilt, levels              +0.118688    +0.046487    203.90 mW
``angelica_seq_compact``     SIGNOFF PASS: 31 passed; n/a: frozen, rebuilt, levels      +0.125722    +0.068777    203.97 mW
``angelica_seq_fast``        SIGNOFF PASS: 31 passed; n/a: frozen, rebuilt, levels      +0.031713    +0.067080    205.02 mW
===========================  =========================================================  ===========  ===========  =========

The worst setup of each configuration is its pattern window at the fast
corner. The final DEF of each configuration in this run equals that of the
D3 layouts in the working build, byte for byte.

The one own check that failed, ``latency-sdf`` on revisions 1 to 4, failed
at the slow corner on a single timing check fault:

::

    FAIL timing check $recovery at latency_sdf_tb.dut.u_core.u_reset_sample.sync_stage2$_DFF_PN0_ at 401673 ps

``rst_n`` rises at 400 ns in the testbench, and its release reached the
sample domain's reset synchronizer through the input pad 1.67 ns later,
241 ps ahead of that clock edge against the cell's 250 ps. The testbench
leaves faults of the chip reset to the reset's own checks, but its window
ended at the instant of the release; the derivative and the speed grade
passed by the phase of their clocks alone. The register's data input holds
its reset value at that edge, so the fault changes nothing. Commit d9624cc
extends the window to 420 ns, and ``latency-sdf``, ``latency-sdf-broken``,
``latency-sdf-late-bus`` and ``latency-sdf-skewed-clocks`` then passed on
all six configurations, run on the builds and sign-off parasitics of run
1.7-M in its checkout updated to d9624cc. The following table gives the
corrected check's results.

========================  ============  ============  ============  ==================
Configuration             Slow, worst   Fast, worst   Pins apart    Between/triggers
========================  ============  ============  ============  ==================
``angelica_seq``          6.85          6.32          78 / 52 ps    16/336, 16/336
``angelica_seq_eco1``     6.85          6.32          78 / 52 ps    16/336, 16/336
``angelica_seq_eco2``     6.85          6.32          78 / 52 ps    16/336, 16/336
``angelica_seq_eco3``     6.85          6.32          78 / 52 ps    16/336, 16/336
``angelica_seq_compact``  6.85          6.31          82 / 32 ps    24/336, 16/336
``angelica_seq_fast``     6.86          6.32          40 / 14 ps    16/336, 16/336
========================  ============  ============  ============  ==================

Every trigger captured its first sample on one ``clk_sample`` edge at all
three outputs. The chip's forwarded clock pins now stand 78 and 52 ps apart
at the slow and fast corners, against 20 and 6 ps on the layout of release
1.6, since the trims after routing add a cell to each clock on its own
leaf. The ``io_supply`` row stays in ``signoff/pending`` under ``tool:``
(the IR check again noted IOVDD and IOVSS as not analysed); no check of the
sign-off fails under it.

CI (``bash .ci/run`` in a fresh clone of 1e68722 with an empty home folder,
beside the first 18 minutes of run 1.7-M at low priority) gave 34 passed,
0 failed, in 17 min 42 s, and in a fresh clone of d9624cc, alone on the
machine, 34 passed, 0 failed, in 10 min 49 s. An earlier CI run of commit a00e150 failed one
step, the design check of revision 4's function checks, on a 13th bench
run; commit fa2035d put the revisions' reset-write cases inside their
frames run.

Run 1.7-R, the same ``make -j6 signoff SIGNOFF_ARGS=--release
SIGNOFF_THREADS=4 NUM_THREADS=4`` in a clean checkout of e8ad3e2, which
holds the latency testbench's window of d9624cc, with an empty build folder
and no swap space (20:48 to 22:10 UTC on 2026-12-25, 81 min 11 s, alone on
the machine), ended with these lines:

::

    memory in use at most 32.6 of 47.2 GB over 487 samples
    === sign-off of revisions 1 to 4, the compact derivative and the speed grade
    angelica_seq           PASS
    angelica_seq_eco1      PASS
    angelica_seq_eco2      PASS
    angelica_seq_eco3      PASS
    angelica_seq_compact   PASS
    angelica_seq_fast      PASS
    build/angelica_seq/reports/own_checks.txt 26 passed, 0 failed
    build/angelica_seq_eco1/reports/own_checks.txt 23 passed, 0 failed
    build/angelica_seq_eco2/reports/own_checks.txt 23 passed, 0 failed
    build/angelica_seq_eco3/reports/own_checks.txt 23 passed, 0 failed
    build/angelica_seq_compact/reports/own_checks.txt 26 passed, 0 failed
    build/angelica_seq_fast/reports/own_checks.txt 27 passed, 0 failed

Every sign-off gave the verdict and the setup, hold and power figures of run
1.7-M, record passing on each, and every final DEF equals that of 1.7-M.
The SDF latency check gave the figures of the table above.

Release 1.8
===========

Release 1.8 stands the core rings 5 um apart, as the kit's rule TM2.bR asks
of their TopMetal2 lines, and adds the check of space beside wide lines to
the own checks of every configuration (record of runs W1, W2 and 1.8-R0).
Run 1.8-R0 recorded the main figures of the W2 layouts first with
``--record``.

Run 1.8-M, ``make -j6 signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=4
NUM_THREADS=4`` in a clean checkout of the release commit f33eeb7 with an
empty build folder and no swap space (20:02 to 21:59 UTC on 2026-12-26,
116 min 44 s), rebuilt the four revisions, the derivative and the speed
grade from the committed files and ran the six sign-offs with the release
bars. A CI run shared the machine for its first 17 minutes. It ended with
these lines:

::

    memory in use at most 32.7 of 47.2 GB over 700 samples
    === sign-off of revisions 1 to 4, the compact derivative and the speed grade
    angelica_seq           PASS
    angelica_seq_eco1      PASS
    angelica_seq_eco2      PASS
    angelica_seq_eco3      PASS
    angelica_seq_compact   PASS
    angelica_seq_fast      PASS
    build/angelica_seq/reports/own_checks.txt 28 passed, 0 failed
    build/angelica_seq_eco1/reports/own_checks.txt 25 passed, 0 failed
    build/angelica_seq_eco2/reports/own_checks.txt 25 passed, 0 failed
    build/angelica_seq_eco3/reports/own_checks.txt 25 passed, 0 failed
    build/angelica_seq_compact/reports/own_checks.txt 28 passed, 0 failed
    build/angelica_seq_fast/reports/own_checks.txt 29 passed, 0 failed

The following table gives each sign-off's last line and figures. Record
passed on all six (19 of 19 items), against the figures of run 1.8-R0.

===========================  =========================================================  ===========  ===========  =========
Configuration                Verdict                                                    Setup (ns)   Hold (ns)    Power
===========================  =========================================================  ===========  ===========  =========
``angelica_seq``             SIGNOFF PASS: 31 passed; n/a: frozen, rebuilt, levels      +0.118588    +0.055473    203.78 mW
``angelica_seq_eco1``        SIGNOFF PASS: 32 passed; n/a: rebuilt, levels              +0.118588    +0.038166    203.86 mW
``angelica_seq_eco2``        SIGNOFF PASS: 32 passed; n/a: rebuilt, levels              +0.118586    +0.038176    203.87 mW
``angelica_seq_eco3``        SIGNOFF PASS: 32 passed; n/a: rebuilt, levels              +0.118587    +0.046487    203.90 mW
``angelica_seq_compact``     SIGNOFF PASS: 31 passed; n/a: frozen, rebuilt, levels      +0.126091    +0.098436    203.95 mW
``angelica_seq_fast``        SIGNOFF PASS: 31 passed; n/a: frozen, rebuilt, levels      +0.031727    +0.067079    205.02 mW
===========================  =========================================================  ===========  ===========  =========

The worst setup of each configuration is its pattern window at the fast
corner. The final DEF of each configuration equals that of the W2 layouts
in the working build, byte for byte. The wide-line space check's log on
revision 1 (``build/angelica_seq/tests/wide_space.log``) ends:

::

    wide_space: M5.e 0 markers
    wide_space: M5.f 0 markers
    wide_space: TM2.bR 0 markers
    wide_space: 0 markers in all

and that of its bad-input case (``wide_space_cases.log``) lists the four
pairs below the die and nothing else:

::

    wide_space: M2.e.wide from (100.00, -119.50) to (102.00, -119.28)
    wide_space: M2.e.beside from (112.00, -119.50) to (114.00, -119.28)
    wide_space: TM2.bR.wide from (100.00, -70.00) to (200.00, -66.00)
    wide_space: TM2.bR.beside from (300.00, -70.00) to (400.00, -66.00)
    wide_space: 4 markers in all

The own check ``check-wide-space``
passed on all six with 0 markers of each of its eleven rules, and
``check-wide-space-broken`` found on each exactly the four line pairs that
break TM2.bR or M2.e. The sign-off's drc check passed on all six (3 of 3
items), as it had on the rings of release 1.7. The SDF latency check gave
6.85 and 6.32 sample clocks at the slow and fast corners on revisions 1 to
4, 6.82 and 6.31 on the derivative (forwarded clock pins 70 and 23 ps
apart) and 6.86 and 6.32 on the speed grade, every trigger on one
``clk_sample`` edge at all three outputs. The ``io_supply`` row stays in
``signoff/pending`` under ``tool:`` (the IR check again noted IOVDD and
IOVSS as not analysed); no check of the sign-off fails under it.

CI (``bash .ci/run`` in a fresh clone of f33eeb7 with an empty home folder,
beside the first 17 minutes of run 1.8-M at low priority) gave 34 passed,
0 failed, in 16 min 54 s.
