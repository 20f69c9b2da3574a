.. ===========================================================================
.. release_notes.rst : Angelica-SEQ releases, revisions and their sign-off
.. ===========================================================================

==========================
Angelica-SEQ release notes
==========================

Angelica-SEQ exists in four revisions of one chip, each built from the
committed files and signed off with its own configuration under the same
locked limits. Revision 1 is the layout of the chip's RTL, routed, filled
and sealed in the frozen outline of 2,780 um. Revision 2 adds the read-only
register ``SEQ_PC`` (register 0xF, the address of the instruction that the
sequencer executed last) and reads ``ID`` 0x41535132. It is a functional
ECO on the routed revision 1 database, with every revision 1 cell in place.
Revision 3 adds 77 groups of spare cells to revision 2 without moving a
cell. Its function is revision 2's, and it reads the same ``ID``,
0x41535132. Revision 4 adds the error bit ``ERRORS.MISSED_TRIGGER`` and
reads ``ID`` 0x41535134. It is made on the spares of revision 3 in metal
and vias alone (section 6). Since release 1.7 every revision carries the
repaired SPI write path (section 2).

The compact derivative (release 1.4) and the speed grade (release 1.5)
are levels of their own beside the four revisions, each with its own
configuration under its own locked limits.

Every run named here is listed in the run table, whose records give its
cause, fix and figures. The release runs are recorded in the sign-off
record ("Sign-off of the final layout"), in the section of each release.

1. Release 1.8
==============

Release 1.8 keeps every TopMetal2 line of the chip, its revisions, the
derivative and the speed grade 5 um from a line wider than 5 um where the
two run side by side for more than 50 um (the kit's rule TM2.bR). The VDD
and VSS core rings, each 10 um wide, stood 4 um apart over about 2 mm on
their south and north sides. The RTL, constraints and synthesized netlists
are those of release 1.7.

Release 1.8 is commit f33eeb7. Its steps:

* The core rings stand 5 um apart on TopMetal2 and TopMetal1, the inner
  ring 6 um off the core as before (implementation specification,
  section 6). Against the layouts rebuilt from release 1.7's files,
  revision 1 keeps every cell in place and 76 lines of its routed nets in
  the final DEF differ, and the derivative keeps all but 12 cells in place
  while its routing changed and its hold margin grew from +0.069 to
  +0.098 ns. Revisions 2 to 4 are made again on the new revision 1 with the
  same cells added (204, 1,463 and none).
* ``make check-wide-space`` checks the kit's rules of space beside wide
  lines (M1.e, M1.f, M2.e to M5.f and TM2.bR) on each final GDS, and joins
  the own checks of all six configurations. The kit's deck writes each of
  these rules as a separation between a metal and its own wide part, which
  finds a narrow line beside a wide one but not two wide lines, so the
  sign-off's DRC passed the rings of release 1.7. On revision 1 and the
  derivative rebuilt from release 1.7's files the check finds the two ring
  gaps on TopMetal2 and nothing else (run W1); on the layouts of release 1.8
  it finds nothing (run W2). Its bad-input case adds ten line pairs below
  the die, on TopMetal2 and Metal2, and must find exactly the four that
  break a rule.
* Run 1.8-R0 recorded the main figures of all six configurations with
  ``--record`` and the timing excerpts of the chip, the derivative and the
  speed grade.
* Run 1.8-M, one ``make -j6 signoff SIGNOFF_ARGS=--release
  SIGNOFF_THREADS=4 NUM_THREADS=4`` from a clean checkout of f33eeb7 with
  an empty build folder, gave ``SIGNOFF PASS`` on all six configurations in
  116 min 44 s, record passing on each against run 1.8-R0, and every own
  check passed (28, 25, 25, 25, 28 and 29), with at most 32.7 of 47.2 GB of
  memory in use. Its final DEFs equal those of run W2, and its figures
  those of run 1.8-R0 (sign-off record, release 1.8).
* CI gave 34 passed and 0 failed in 16 min 54 s from a clean checkout of
  f33eeb7, beside run 1.8-M. It does not build the final GDS and so does
  not run the wide-line space check.

2. Release 1.7
==============

Release 1.7 repairs three faults against the interface specification in
every configuration: a memory write whose frame had ended was lost when
``rst_n`` fell within about 46 ns of bit 87, ``WR_FAIL`` was cleared before
the master had sampled it, and the data windows were timed only at a 50 %
``clk_sample`` duty cycle. The repair is in the RTL that every revision,
the derivative and the speed grade share, and in the constraints of the
chip and the derivative, so revision 1, the derivative and the speed grade
are laid out again and revisions 2 to 4 are made again on the new
revision 1. The interface specification now also gives the bounds that a
reader had to guess (start and stop latencies, the least ``run`` pulse, the
counting edge of a missed event, the chaining bound and others).

Release 1.7 is commit 1e68722. Its steps:

* The SPI write path (the held request, the bridge, the register file's
  memory path and the memory port) is reset 12 ``clk_core`` cycles after
  the chip reset is seen, and the bridge takes a memory write only once its
  frame has ended before the reset was seen (implementation specification,
  section 3.2). A write whose frame has ended is performed whatever the
  reset does, and a frame that ``rst_n`` interrupts writes nothing, even
  after bit 87, because the locked testbench requires that of a frame held
  open 0.5 ns past bit 87. A memory write is therefore issued when its
  frame ends (interface specification, sections 2.2 and 3.1).
* ``WR_FAIL`` is cleared at the rising edge of bit 34 of a read frame, when
  ``spi_miso`` shows it there (section 3.2).
* The constraints of the chip and the derivative add 0.5 ns, 5 % of the
  period, to the uncertainty from ``clk_sample`` into each forwarded clock,
  for setup and hold. The interface specification bounds the high time to
  45 % to 55 % and every input transition to 0.5 to 1.0 ns (section 2.1).
* The testbench ``tests/reset_write_tb.sv`` (``make reset-write``) sweeps
  ``rst_n`` over the 60 ns after bit 87 with the frame ended and held open
  and checks ``WR_FAIL`` after read frames of 31, 32, 34 and 35 edges. It
  fails on the RTL of release 1.6 (``make reset-write-broken``) and passes
  on every level. The revisions' testbench patch runs the same cases in the
  patched testbench (record of runs D1 to D3).
* The chip's layout closes the windows with one delay cell behind each
  forwarded clock's inverter on the routed database and a repair stage that
  pads hold only where it must (runs D1 to D3). Revision 2's repair of its
  copied cells sizes only, revision 3 gets 77 spare groups, and revision
  4's metal change names the nets of the new revision 3.
* Run D3-R recorded the main figures of all six configurations with
  ``--record``, since a release run compares them and cannot write them.
* Run 1.7-M, one ``make -j6 signoff SIGNOFF_ARGS=--release
  SIGNOFF_THREADS=4 NUM_THREADS=4`` from a clean checkout of 1e68722 with
  an empty build folder, gave ``SIGNOFF PASS`` on all six configurations in
  88 min, record passing on each, with at most 30.2 of 47.2 GB of memory in
  use. Every own check passed but the SDF latency check of revisions 1 to
  4, which failed at the slow corner on one recovery fault at the sample
  domain's reset synchronizer, 1.7 ns after ``rst_n`` rose and past the end
  of the testbench's chip reset window. Commit d9624cc extends that window
  over the release, and the latency check with its three cases then passed
  on all six configurations on the builds of run 1.7-M. Run 1.7-R, the same
  release run from a clean checkout of e8ad3e2, gave ``SIGNOFF PASS`` on all
  six with every own check passing (26, 23, 23, 23, 26 and 27) in 81 min,
  with the same figures and final layouts (sign-off record, release 1.7).
* CI gave 34 passed and 0 failed in 17 min 42 s from a clean checkout of
  1e68722, and again in 10 min 49 s from one of d9624cc.

3. Release 1.6
==============

Release 1.6 recovers the speed grade's area and mends what the review of
release 1.5 found (design review, section 7.2, findings F11 to F15). The
files, synthesized netlists and final layouts of revisions 1 to 4 and of
the derivative are unchanged.

Release 1.6 is commit 15b1e93. Its steps:

* Run FH1 compared each endpoint's hold slack at the fast corner on the
  speed grade's final layout of run FS5, as its repair stage extracts it
  and as the sign-off does. The stage read -0.038 to +0.044 ns against the
  sign-off, so its hold repair margin is 0.06 ns in place of the chip's
  0.15 ns (implementation specification, section 12.8), and the repair
  pads only the endpoints under it. Layout FL7 has 2 hold buffers from the
  repair stage in place of 3,231, 33,874 cells in place of 37,103 and
  55.03 % utilization in place of 55.67 % (runs/fast_recovery.rst). The
  router's power recovery changed no cell on the routed database (run
  FH3).
* Run FS6, the speed grade's whole sign-off with ``--record``, gave
  ``SIGNOFF PASS`` (30 checks). Its worst hold is +0.059 ns, and every
  group's least setup margin is within 1 ps of FS5's (read-back station
  +0.238 ns, pattern window +0.081 ns at the fast corner). Power moved from
  204.72 to 204.66 mW.
* The SDF latency testbench labels each forwarded clock edge by the
  ``clk_sample`` edge that launched it and places triggers inside the
  forwarded pins' spread on purpose. Its earlier count from the trigger
  caused the misses of runs CS1 and FL1. Two cases join every level's own
  checks: ``latency-sdf-late-bus`` must fail and
  ``latency-sdf-skewed-clocks`` must pass (run LS1).
* ``make signoff`` runs its six sign-offs in three slots of two and logs
  the memory in use (section 11).
* Releases are named by commit, since the repository carries no tags.
* Run 1.6-M, one ``make -j6 signoff SIGNOFF_ARGS=--release
  SIGNOFF_THREADS=4 NUM_THREADS=4`` from a clean checkout of 15b1e93 with
  an empty build folder and no swap space, gave ``SIGNOFF PASS`` on all six
  configurations, record passing on each, and every own check passed (24,
  21, 21, 21, 24 and 25), in 140 min 46 s. Memory in use peaked at 33.2 of
  the machine's 47.2 GB. The final DEFs of revisions 1 to 4 and of the
  derivative equal release 1.5's byte for byte, and the speed grade's equals
  layout FL7's. The corrected latency check passed on all six at both
  corners (sign-off record, release 1.6).
* CI, with its steps unchanged, gave 30 passed and 0 failed in 17 min 40 s
  from a clean checkout of 38e8f4c. The two new latency cases need a
  routed layout and its sign-off parasitics, so ``make signoff`` runs them.

4. Release 1.5
==============

Release 1.5 adds the speed grade ``angelica_seq_fast`` beside the four
revisions of the chip and the compact derivative, whose files and
synthesized netlists are unchanged. The speed grade is revision 1's RTL at
a 129.25 MHz core clock and a 110 MHz sample clock on the chip's die
(implementation specification, section 12; review findings F1 to F10 in
the design review, section 7). CI now compares the synthesized netlists of
revisions 1, 2 and 4 and of the derivative with those of release 1.4
(``tests/cases/release_1.4_digests.txt``), and the equivalence targets are
``make equivalence`` and ``make equivalence-broken``.

Release 1.5 is commit 8998903. Its steps:

* The speed grade's constraints (``constraints/func_fast.sdc``) time the
  output windows with 2 % of duty-cycle error, and the interface
  specification, section 2.5, bounds ``clk_sample``'s duty cycle to 48 to
  52 % and every input edge to 0.5 to 1.0 ns at the pins.
* Run F0 timed revision 1's released layout at the new clocks: six
  endpoints missed, at the read-back station and the FIFO B read. Synthesis
  FY1 and layouts FL1 to FL6 closed them without a change of RTL: an SRAM
  clock lead, one delay cell in front of each data pad, and a setup repair
  after routing on parasitics extracted as the sign-off extracts them
  (runs/fast_layout.rst).
* Run FS5, the speed grade's whole sign-off with ``--record``, gave
  ``SIGNOFF PASS`` (30 checks), and its own checks passed (run record FS5).
* CI, with the speed grade's function, flow, equivalence and early steps
  and without the layouts of revisions 2 to 4, gave 30 passed and 0 failed
  in 19 min 57 s from a clean checkout of 24672d7.
* Run 1.5-M, one ``make -j6 signoff SIGNOFF_ARGS=--release
  SIGNOFF_THREADS=3 NUM_THREADS=4`` from a clean checkout of 8998903
  with an empty build folder, gave ``SIGNOFF PASS`` on all six
  configurations, record passing on each, and every own check passed (22,
  19, 19, 19, 22 and 23), in 162 min 45 s. The final DEFs of revisions 1 to
  4 and of the derivative equal release 1.4's byte for byte, and the speed
  grade's equals run FS5's (sign-off record, release 1.5). CI on commit
  1ba0f1c gave 30 passed, 0 failed.

5. Release 1.4
==============

Release 1.4 adds the compact derivative ``angelica_seq_compact`` beside the
four revisions of the chip, whose files and synthesized netlists are
unchanged. CI compares the digests of the synthesized netlists of revisions
1, 2 and 4 with those of release 1.3, recorded in
``tests/cases/release_1.3_digests.txt`` and written by
``scripts/netlist_digests.py`` (make target ``netlist-digests``, with its
bad-input case ``netlist-digests-broken``).

Release 1.4 is commit bcd14d5. Its steps:

* The chip's synthesized netlists of revisions 1, 2 and 4 equal release
  1.3's (``make netlist-digests``), and revision 1's final DEF and netlist,
  rebuilt from a clean checkout of commit 0d4934b and again with the repair
  stage of commit 8f21f74, equal release 1.3's byte for byte, so its
  sign-off figures are those of 1.3-M.
* The derivative (implementation specification, section 11; review
  findings C1 to C4 in the design review) was synthesized (run SC1), laid
  out at 2,670 um (runs L1 to L4) and signed off in run CS1: 30 checks
  passed and ``record`` failed for want of its rows, which were then
  written. 21 of its 22 own checks and bad-input cases passed. The trigger
  latency with SDF failed at the fast corner at one trigger phase of 40,
  which fell between DAC A's and DAC B's forwarded clock pins, 27 ps apart.
  The testbench numbered each bus's forwarded clock edges from the trigger
  and so gave DAC B the next edge, although all three buses changed on one
  ``clk_sample`` edge. This fault of the testbench was found in the review
  of release 1.5 (design review, finding F11).
* Runs L5 to L8 trimmed the forwarded clocks. From commit 8f21f74 the
  repair stage puts a buffer in front of the DAC A and pattern clock pads
  into the routed database. The pins lie 35 ps apart at the slow corner and
  8 ps at the fast (``make forwarded-clocks``). Run CS2 on that layout gave
  ``SIGNOFF PASS`` with ``--record``, and all 22 own checks and bad-input
  cases passed, the SDF latency check at both corners among them. The trims
  stay and narrow the skew between the buses' forwarded clocks at the
  board. The corrected latency check does not depend on them.
* CI runs the sign-off's function steps beside the flow steps. From a clean
  checkout of commit 65af91e it gave 27 passed and 0 failed in 21 min 43 s,
  while run CS2 shared the machine, and from one of commit f6f4280, alone
  on the machine, 27 passed and 0 failed in 18 min 22 s.
* Run 1.4-M, one ``make -j5 signoff SIGNOFF_ARGS=--release`` from a clean
  checkout of bcd14d5 with an empty build folder, gave ``SIGNOFF PASS`` on
  all five configurations, record passing on each, and every own check
  passed (22, 19, 19, 19 and 22). The final DEFs of revisions 1 to 4 equal
  release 1.3's byte for byte, and the derivative's equals run CS2's (sign-off
  record, release 1.4).

6. Release 1.3
==============

Release 1.3 adds revisions 3 and 4. The files that build revisions 1 and 2
are unchanged, so ``make`` rebuilds them with the figures of C2 and E1-S.

* Revision 3 places 76 groups of spare cells (1,444 cells: per group two
  scan flip-flops with reset, four NAND2, two NOR2, two inverters, a
  multiplexer, an AOI21, an OAI21, a buffer, and five tie cells that hold
  every input) into the final database of revision 2, with every revision 2
  cell locked (implementation specification, section 9). Every register
  lies within 249.8 um of a spare flip-flop, and utilization rises from
  55.29% to 55.76%. Only the 380 tie nets were routed (record of runs E2
  and E2-S).
* Revision 4 adds ``ERRORS.MISSED_TRIGGER``, set by every missed trigger
  event, also after ``MISSED`` has saturated, and ``ID`` 0x41535134
  (interface specification, section 5.2, and implementation specification,
  section 10). The change was specified first and reviewed by reading. The
  23 findings and what they changed are in the design review findings,
  section 5. It was realized on 22 spares of revision 3 in metal and vias
  alone, and no cell was added, removed, moved or resized, fill included.
  Three spare flip-flops were clocked from free-running leaves of the clock
  trees and stitched into chains 3 and 4 (record of runs E3 and E3-S).
* The flow's extraction read the copied read paths of revision 2 about
  0.5 ns better than the sign-off's, because it applies no corner factor to
  capacitance. ``eco/extract.tcl`` extracts as the sign-off does, and the
  worst paths of revision 4 are reported with it and on the sign-off's own
  parasitics (record of runs X1 to X9, record of runs E3 and E3-S).

Release 1.3 is commit 947b04b. Runs E2-S and E3-S, the whole sign-offs of
revisions 3 and 4 before the release commit, recorded their figures in
``runs/signoff.csv``, and E3-S gave ``SIGNOFF PASS angelica_seq_eco3``. The
following runs were made from one clean checkout of the release commit with
an empty build folder (sign-off record, section "Release 1.3"):

* Run 1.3-M, one uninterrupted ``make -j4 signoff SIGNOFF_ARGS=--release``,
  so that each sign-off in it is a ``signoff run --release``, gave
  ``SIGNOFF PASS`` on all four configurations: ``angelica_seq`` 31 passed,
  ``angelica_seq_eco1``, ``_eco2`` and ``_eco3`` 32 passed each, record
  passing on all four. All own checks passed: 22 of revision 1 and 19 of
  each later revision. Make exited 0.
* An earlier attempt on commit 0a3dbc2 stopped revisions 2 to 4 at once for
  want of a rule for the scan chain files, which only a parallel make from
  an empty folder meets. Commit 947b04b names them, and the run was made
  again on it.
* CI on 669436f, whose checks and flow equal the release commit's but for
  those two rules, gave 21 passed, 0 failed, in about 1,400 s. CI on
  5c42009, the release commit with its records, gave 21 passed, 0 failed,
  in 1,051 s.

The ``tool:`` row of the I/O rails stays open (section 12).

7. Release 1.2
==============

Release 1.2 is commit 92f87e1. It adds revision 2, made as a functional ECO
on the routed database of release 1.1, whose RTL, testbench, constraints and
layout scripts stay as they were, so that ``make`` rebuilds revision 1 with
the figures of C2.

* Register 0xF, ``SEQ_PC``, gives the address of the instruction that the
  sequencer executed last, held through a stream reset and cleared at every
  start, and ``ID`` reads 0x41535132 (interface specification, section
  5.1). The change was specified first and reviewed by reading. The ten
  findings and what they changed are in the design review findings,
  section 4.
* eco/ holds the RTL and testbench patch, which make applies to a copy under
  ``build/``, and the ECO's stages. The patched copy is synthesized with the
  project's script and compared with the 1.1 netlist register by register
  by an equivalence job, which found 27 differing register inputs and left
  none undecided. Only their cones (199 gates and the nine new registers)
  were copied into the routed 1.1 database, placed in the gaps next to their
  loads with every 1.1 cell locked, and only the nets whose pins changed
  were rerouted. No 1.1 cell moved, was resized or was removed, and 290 of
  the 132,185 fill cells gave way (record of runs E1 and E1-S).
* The testbench checks ``SEQ_PC`` after ``HALT`` and after each halting
  error at known addresses, after a chip reset with ``run`` high and low,
  with ``run`` low after a halt, at a start after a stop that was not a
  halt, on reads while a program runs, and the new ``ID``, within the
  existing twelve runs. The sign-off's fault ``seq_pc_fetch_address``,
  which reads the sequencer's execute address in place of the register,
  fails the bench in six runs.

Run E1-S, the whole sign-off of revision 2 on the ECO's layout before the
release commit, gave ``SIGNOFF PASS angelica_seq_eco1`` and wrote its
figures to ``runs/signoff.csv``. The following runs were made from one
clean checkout of the release commit (sign-off record, section
"Release 1.2"):

* Run 1.2-M, ``make signoff``, gave ``SIGNOFF PASS angelica_seq: 31
  passed`` and ``SIGNOFF PASS angelica_seq_eco1: 32 passed``, each with
  record passing. All 22 own checks of revision 1 passed. Of the 19 of
  revision 2, ``check-bus-plan-broken`` failed for want of a placed database
  in the ECO's folder, so make exited 2. Commit c5325fa mends that case,
  which then passed alone. The whole run was not repeated.
* Runs 1.2-R1 and 1.2-R2, ``signoff run --release`` on both configurations,
  gave ``SIGNOFF PASS`` (31 and 32 passed).
* CI on the release commit gave 19 passed, 0 failed, in 1,221 s.

8. Release 1.1
==============

Release 1.1 is commit 3fbc486. Two runs were made from a clean checkout of
that commit with an empty build folder (sign-off record, section "Release
1.1"):

* Run 1.1-M, ``make signoff``, gave ``SIGNOFF PASS angelica_seq: 31 passed;
  not applicable: frozen, rebuilt, levels``, record and faults among the
  31. All 22 own checks and bad-input cases passed, and the checkout stayed
  clean.
* Run 1.1-R, ``signoff run signoff/angelica_seq.toml --release`` on the
  results of 1.1-M, gave ``SIGNOFF PASS angelica_seq: 31 passed; not
  applicable: frozen, rebuilt, levels``.

The following changed since 1.0, with no change to the RTL, the
constraints, the flow or the layout:

* The implementation specification states the SRAM access rule (section
  2.1). At every clock edge of each macro, ``A_WEN`` and ``A_REN`` are
  never both high, idle cycles included.
* The testbench checks that rule at all eleven macros in every cycle of
  every run, in its simulation model of the macro
  (``tb/sram_macro_model.sv``, the kit's behavioural core behind an own
  shell), which the sign-off takes for the RTL, the mutant runs and both
  netlists. A checker bound to the macro's module was tried first and
  refused by the sign-off's design check, as a bench that reaches inside
  the design. The sign-off's fault ``sram_read_during_write``
  (``tests/faults/``) holds the wrapper's read enable high and fails the
  bench.
* The mutant check now catches the SRAM read-enable mutant, the one that
  held the bar open in 1.0: 26 of 30 against 26, and 17 of 20 in control
  logic against 14. The mutant row of ``signoff/pending`` is gone. The
  remaining survivors and their causes are in the design review findings,
  section 3.
* A sign-off run writes its timing excerpts under ``build/`` and compares
  them with ``runs/timing_paths.rst``. Only ``make timing-excerpts-record
  RUN=NAME`` rewrites the record.

The figures of revision 1 (section 10.1) are those of run C2, which both
runs of 1.1 repeated.

9. Release 1.0
==============

Release 1.0 is commit bad895c, the closing state of runs C2 and R5 with the
final DEF's make rule added. Two runs were made from a clean checkout of
that commit with an empty build folder:

* ``make signoff`` gave ``SIGNOFF OPEN``: 29 checks passed, record among
  them (the figures equal those of C2 in ``runs/signoff.csv``), and the
  mutant bar stood open under its pending row. Every own check passed, and
  the timing excerpts it regenerated matched the committed ones figure for
  figure.
* ``signoff run --release`` on the same results gave ``SIGNOFF FAIL`` on
  mutants alone (25 of 30 against 26), since a release accepts no pending
  row. The other 29 checks passed.

Closed in this release were timing in both modes at every corner, the port
windows, DRC with fill and seal ring, LVS, IR drop and DC current of all
four rails, the frozen outline, the bus plan placed and routed, the trigger
latency with delays, the bonding diagram and the hand-off views and
reports. The mutant bar stayed open, 25 of 30 caught against 26, and
release 1.1 closed it.

10. Revisions
=============

The RTL of revision 1 is that of release 1.7 (commit 8cb92a4, with a
comment of 1a542de), on the outline of 2,780 um (core 2,060 um). Revisions
2 and 4 change it only through the RTL and testbench patches in ``eco/``,
which make applies to a copy under ``build/``. The following table gives
each revision with the configuration that signs it off.

========  ===========  ========  ==========================================  ======================================
Revision  ``ID``       Release   Made as                                     Sign-off configuration
========  ===========  ========  ==========================================  ======================================
1         0x41535131   1.1       layout of the chip's RTL                    ``signoff/angelica_seq.toml``
2         0x41535132   1.2       functional ECO on revision 1's database     ``signoff/angelica_seq_eco1.toml``
3         0x41535132   1.3       77 spare groups added to revision 2         ``signoff/angelica_seq_eco2.toml``
4         0x41535134   1.3       metal and via change on revision 3's        ``signoff/angelica_seq_eco3.toml``
                                 spares
========  ===========  ========  ==========================================  ======================================

The Release column gives the release that added each revision. Release 1.7
changes the function of all four (section 2) and makes each again, so each
revision of release 1.7 differs from the same revision of release 1.6 in its
SPI write path, while the ``ID`` stays. Release 1.8 moves the outer core
ring 1 um out (section 1) and makes each again with the same function.

Every revision is held to the same targets under the same locked limits.
Each is built in the folder of ``build/`` that bears its configuration's
name, for example ``build/angelica_seq_eco3`` for revision 4.

10.1 Revision 1
---------------

The table of targets in the README, section 1, gives revision 4's figures
where its own runs recorded them. The following table gives the figures of
revision 1 in those rows, from its sign-off and own checks in run 1.8-M.
Every other figure of the chip in that table is revision 1's as well.

====================================  ======================  ==========================  ================
Target                                Specified               Measured, revision 1        Run
====================================  ======================  ==========================  ================
Core clock, slow corner with OCV      117.5 MHz               setup +0.228 ns worst       1.8-M, sign-off
Hold, slow and fast corners           >= 0                    +0.055 ns worst (fast)      1.8-M, sign-off
Trigger to first sample, all edges    <= 7 sample clocks      5.97 (bench); 6.85 slow,    1.8-M, bench and
                                                              6.32 fast with SDF, all     latency-sdf
                                                              edges on one clock edge
Utilization                           56 %                    55.39 %                     1.8-M, sign-off
Static IR drop, core rails            <= 3 %                  0.81 % VDD, 0.66 % VSS      1.8-M, sign-off
Power, sustained workload             --                      203.78 mW (pads 171.7 mW)   1.8-M, sign-off
Cells                                 about 31,000            22,218 logic cells          1.8-M, sign-off
                                                              (24,000 planned, S1)
Mutants caught                        26 of 30, 14 of 20      26 of 30, 17 of 20          1.8-M, sign-off
====================================  ======================  ==========================  ================

The final DEF of run 1.8-M equals that of layout run W2, whose timing
excerpts (``runs/timing_paths.rst``, from run 1.8-R0) run 1.8-M compared
line by line, and its record check passed against the figures of run
1.8-R0. The port margins
give setup and hold against each window at the worse of the two corners.

The pattern bus's load of 10 pF is an assumption of the constraints. The
requirements give the bus's data window but not its load, so it is loaded
like the DAC buses.

The SRAM's timing views are the kit's, at the slow, typical and fast
corners. The fast corner uses the SRAM's -55 C view, since the kit has no
-40 C one.

10.2 Revision 2
---------------

Revision 2 has the same targets under the same locked limits. The following
table gives the figures of revision 2 that differ from those of revision 1,
from its sign-off in run 1.8-M. Every other figure of revision 1 is met by
revision 2 as well, in the same run.

====================================  ======================  ==========================  ================
Target                                Specified               Measured, revision 2        Run
====================================  ======================  ==========================  ================
Hold, slow and fast corners           >= 0                    +0.038 ns worst (fast)      1.8-M, sign-off
Power, sustained workload             --                      203.86 mW (pads 171.7 mW)   1.8-M, sign-off
Utilization                           56 %                    55.45 %                     1.8-M, sign-off
Static IR drop, core rails            <= 3 %                  0.81 % VDD                  1.8-M, sign-off
Cells added by the ECO                synthesis of the        204 (199 from synthesis,    1.8-M, frozen
                                      patch and stated        5 buffers); none moved,
                                      buffers, <= 214         resized or removed
====================================  ======================  ==========================  ================

10.3 Revisions 3 and 4
----------------------

Revisions 3 and 4 have the same targets under the same locked limits. The
following table gives their figures that differ from those of revision 2,
from their sign-offs in run 1.8-M. Every other figure of revisions 1 and 2
is met by both, in the same run.

====================================  ======================  ==========================  ================
Target                                Specified               Measured, rev. 3 / rev. 4   Run
====================================  ======================  ==========================  ================
Core clock, slow corner with OCV      117.5 MHz               setup +0.2275 / +0.2274 ns  1.8-M
Hold, slow and fast corners           >= 0                    +0.038 / +0.046 ns (fast)   1.8-M
Power, sustained workload             --                      203.87 / 203.90 mW          1.8-M
Utilization                           56 %                    55.93 % / 55.93 %           1.8-M
Static IR drop, core rails            <= 3 %                  0.81 % / 0.81 % VDD         1.8-M
Spare cells                           groups on a grid over   1,463 cells in 77 groups,   W2, 1.8-M
                                      every standard-cell     every register within
                                      region                  239.8 um of a spare flop
Cells added, removed, moved,          spares and ties only /  1,463, 0, 0, 0 /            1.8-M, frozen
resized                               none                    0, 0, 0, 0
Layers changed by revision 4          metal and vias only     base layers and TopMetal2   1.8-M, frozen
                                                              kept
====================================  ======================  ==========================  ================

11. Build and sign-off of the revisions
=======================================

``make`` rebuilds all four revisions from the committed files, and ``make
signoff`` signs off all four, each with its own configuration (section 10)
and the same locked limits. For revision 1 it rebuilds every stage and runs
the sign-off command and the project's own checks: DC current and IR drop
of all four rails, signal layers, the bus plan placed and routed, scan
shift, four-state checks, the trigger latency on the final netlist without
and with SDF (``latency-sdf``), the bonding diagram (``bonding-diagram``,
``doc/images/bonding.png``), the pad list, the timing excerpts
(``timing-excerpts``, written under ``build/`` and compared line by line
with ``runs/timing_paths.rst``, whose record ``make timing-excerpts-record
RUN=NAME`` rewrites and names after the run) and the hand-off folder, each
with its bad-input case. ``build/angelica_seq/reports/own_checks.txt``
lists their results.

``make signoff`` also builds revisions 2 to 4 in order. Revision 2 is built
by ``eco-sources``, the synthesis of the patched copy and its
register-by-register comparison, ``eco-cones``, ``eco-layout`` and
``eco-gds``. Revision 3 is built by ``spares-layout`` and ``spares-gds``,
and revision 4 by ``mt-sources``, ``mt-compare``, ``mt-layout`` and
``mt-gds``, with the layer comparison and its bad-input case. The target
runs the sign-off on each revision's configuration and the own checks that
apply to it (scan shift, four-state, trigger latency with and without SDF,
DC current, signal layers, bus plan, bonding and the hand-off, each with its
bad-input case), listed in ``reports/own_checks.txt`` of each revision's
build folder, and ends with one line per revision. Four sign-offs at once
took up to 41 of the machine's 47 GB in run 1.3-M, and runs 1.4-M and 1.5-M
had 16 GB of swap added by hand as a guard. ``make signoff`` therefore runs
its six sign-offs (the four revisions, the derivative and the speed grade)
in three slots of two, one after the other in each slot. A slot goes on to
its second sign-off after a failure of the first. The memory in use is
logged every 10 s (``scripts/memory_log.sh``, ``build/signoff_memory.tsv``)
and its peak printed at the end. Run 1.6-M peaked at 33.2, run 1.7-M at
30.2 and run 1.8-M at 32.7 of 47.2 GB, without swap. The target fails if any sign-off or own
check fails.
``make handoff`` writes the views of revisions 1, 2 and 4, each in its own
build folder, and ``make spares-handoff-views`` those of revision 3.

CI runs revision 1's checks (the function checks, the flow through global
placement with its checks, the equivalence check of the placed netlist
against the RTL, the scan shift simulation, the four-state check, the
netlist simulation of the trigger latency, the early sign-off run and each
bad-input case of the own checks). Of the later revisions it runs the
function checks of revision 4 (``--only lock,design,bench,mutants`` on its
configuration with the patches applied), whose testbench holds revision 2's
checks of ``SEQ_PC``, the layouts of revisions 2, 3 and 4 on the routed
revision 1 database, and an early sign-off of revision 4's layout. The GDS,
the whole sign-off and the own checks of revisions 2 to 4 run in ``make
signoff`` only.

The chip is one flat level, so the sign-off's own timing is the flat timing
of the whole chip.

12. Open items and known weaknesses
===================================

``signoff/pending`` lists every miss with its figure and cause. One row
stands, a project row under which no check of the sign-off fails:

* The I/O rails, which the sign-off's IR check leaves out (``tool:``). In
  runs E2-S and E3-S of release 1.3 and in runs CS2, FS5 and FS6, with
  version 1.6d of the sign-off, it still noted IOVDD and IOVSS as not
  analysed.
  ``make check-dc-current`` stands in, with the output pads' current at the
  sustained workload carried through the pad ring (I/O supply, sections 2
  and 3).

The following weaknesses are known and not mended:

* The sequencer takes three ``clk_core`` cycles per instruction, so a
  program chains 32-sample segments without a gap only while it executes
  at most 12 instructions per 32 sample clocks at the rated clocks
  (interface specification, section 7.1).
* If ``clk_core`` stops while the core domain is out of reset, an SPI
  request that it has not answered makes every later access be refused
  until a chip reset.
* Two software triggers less than two ``clk_core`` periods apart can merge
  into one.
* The underrun test checks the ``UNDERRUN`` flag and the error pin, not the
  held samples one by one. ``MISSED`` is driven to saturation only in
  revision 4's testbench.
* Operation with ``clk_sample`` below 100 MHz is tested at 25 MHz only, in
  one group of the chip reset run.
* Scan capture (``test_mode`` high, ``scan_en`` low) is not a timing mode of
  the sign-off.
* The read-back station's region in the spine costs its input path about
  0.4 ns of setup margin (record of run R5), and the global route near the
  north spine has little spare capacity.
* The forwarded clocks leave the pads with a high time of about 3.6 ns at
  the slow corner, from the clock input pad's slow fall (record "Trigger
  latency of the R4 layout with delays"). No requirement bounds it.
* The bonding diagram assumes a 10 mm QFN-88 body with a 0.4 mm pitch,
  since the package drawing is not part of the project.
* The hand-off's own SPEF, from the router's extraction, gives setup about
  60 ps worse than the sign-off's on the worst path (integration notes,
  section 1.3).
* The SRAM access rule is checked in simulation only, by the testbench's
  model of the macro, and no formal proof holds it. The model's shell is
  the project's own, and the latency runs with SDF use the kit's timing
  shell, which does not check the rule.
* Revision 2 keeps the nine revision 1 gates that fed the replaced register
  inputs, and the part of their cones that feeds nothing else, with
  unloaded outputs, since the ECO removes no cell. They serve no function.
  The SDF latency check allows exactly these nine drivers to lack
  parasitics.
* The new gates of revision 2 were repaired against a setup margin of
  2.0 ns on the router's extraction, because that extraction read the
  copied read paths about 1 ns better than the sign-off did (record of runs
  E1 and E1-S).
* The testbench accepts ``SEQ_PC`` = 0x000 just after a start but cannot
  require it, since that state lasts a few core clocks. It sets no upper
  bound on a value read while the program runs, so a value one instruction
  ahead would pass there. The held values after a halt and with ``run`` low
  are checked exactly. A ``STREAM_RESET`` pulse with ``run`` high is too
  short to read over SPI and is checked only after it.
* The sign-off's frozen check does not count fill cells. The fill that the
  ECO removed and added comes from its own stage figures.
* Revision 3's spare flip-flops are listed under the frozen check's
  exceptions, since its clock tree item counts every added flip-flop,
  although their clocks are tied low. Legalization moved a spare up to
  84.5 um from its group's site, so a group can span about 170 um.
* The router writes a net's wiring in an order that OpenROAD's DEF reader,
  which the sign-off uses, may not join. The final stage of revisions 3 and
  4 reads the DEF afresh, lists the split nets and writes them again in
  joining order (one tie net so far). The router's own reader would not
  show them.
* Revision 4 needed three flip-flops, not one. The core domain learns of an
  event only with a copy of the count, which stops changing at saturation,
  so two sample-domain flip-flops carry an event flag with the copy.
* The revision 4 testbench checks the flag at the pins only. It bounds its
  rise from the trigger's capture edge (158 ns), looser than the 108 ns
  that the specification gives from the counting edge. It checks that the
  bit and the count arrive together only through the order of reads. It
  drives ``MISSED`` to saturation with trig[0] alone and checks the other
  sources once each after that. It reaches a clear in the same core cycle
  as an event by aiming events at a calibrated edge, which hit it 2 times
  in 15 attempts in its seed (the run fails if 60 attempts never hit).
* No mutant of the sign-off's 50 fell in the new flag logic, so the planted
  fault ``missed_trigger_saturated`` is the only evidence from mutation
  that the bench sees a broken flag.
* ``eco_extract`` reads the worst copied path of revision 2 0.14 ns worse
  than the sign-off (record of runs X1 to X9). It was used for reports, not
  for repair, until the speed grade's repair stage took it for its setup
  repair after routing (runs FL5 and FL6) and its hold repair (run FH1).
* The speed grade reads revision 1's ``ID``, as the derivative does, since
  the locked testbench expects it. Revision 1 fails timing at 110 MHz, and
  only the part marking tells the three parts apart (finding F4).
* The speed grade's pattern window keeps +0.032 ns of setup at the fast
  corner and +0.058 ns at the slow (runs D3 and 1.8-M). The forwarded clocks' delay is
  built of whole ``sg13g2_dlygate4sd3_1`` cells of about 0.55 ns at the slow
  corner, and one more would take the window's slow-corner hold of
  +0.338 ns below zero (finding F7). The windows hold only within the
  duty-cycle and edge-rate bounds of the interface specification, sections
  2.1 and 2.5. The chip's and the derivative's pattern windows keep
  +0.119 and +0.126 ns of setup at the fast corner.
* Up to release 1.5 the SDF latency testbench numbered each bus's forwarded
  clock edges from the trigger. A trigger that fell between two buses'
  forwarded clock pins, a window as wide as their spread, gave one bus a
  higher edge number for the same ``clk_sample`` edge, although all three
  buses changed on one sample clock. That is why the check failed at the
  fast corner on run CS1 (pins 27 ps apart) and on layout FL1 (34 ps), each
  at one trigger phase of 40. The testbench now labels each forwarded edge
  by the ``clk_sample`` edge that launched it, its time less that bus's
  measured clock delay, counted from one reference edge ahead of the
  trigger. It adds triggers placed inside the pins' spread at both trigger
  polarities and two cases: ``make latency-sdf-late-bus`` (one bus's data
  one sample clock late) must fail, and ``make latency-sdf-skewed-clocks``
  (one bus's forwarded clock and data pins 100 ps later than the others)
  must pass (design review, finding F11). The corrected check passed on all
  six configurations at the slow and the fast corner in run 1.6-M.
* The SDF latency run's annotation check counts only drivers left wholly
  without parasitics, so a SPEF of another layout with the same net names
  would pass it. Its two new cases each edit one bus at the fast corner
  (the pattern bus for the late case, DAC A for the skew), and a gap under
  2 ps between two forwarded pins gets no trigger of its own (run LS1).
* The latency run leaves aside timing check faults at the realignment
  heads' registers in the 400 ns after ``run`` rises. An unarmed head loads
  the FIFO's read entry on every ``clk_sample`` edge while the first entry
  is written from ``clk_core``, and the arming edge loads it again. The
  window covers those registers alone, and a fault elsewhere in it fails
  the run.
* The spread of the forwarded clock pins that ``make forwarded-clocks``
  reports is the skew between the buses' forwarded clocks at the board, a
  figure for the board designer and not a pass condition of the latency
  check. It is 22 and 7 ps on the chip (release 1.3), 35 and 8 ps on the
  derivative (run CS2) and 45 and 15 ps on the speed grade (run FS5), at
  the slow and the fast corner.
* The derivative's forwarded clock trims narrow that skew. They were
  chosen on the sign-off's parasitics of one layout and must be chosen
  again after any change ahead of the repair stage. No single cell brings
  the pins together at both corners, since a cell adds about 2.4 times as
  much delay at the slow corner as at the fast while the leaves differ by
  about twice as much.
* On the derivative the mutant check stands exactly at its bar (26 of 30),
  and the north band west of the spine is mostly empty.
* The netlist latency check's bad-input case passes on any failure of the
  simulation, not only on the planted one.
* In release 1.5 the speed grade's repair stage kept the chip's hold margin
  of 0.15 ns, set for the flow's optimistic extraction, on parasitics
  extracted as the sign-off extracts them. It added 3,231 hold buffers on
  1,448 endpoints (utilization 55.02 to 55.67 %), and the sign-off's worst
  hold equalled the margin (+0.149 ns, run FS5). The flow now repairs to
  0.06 ns, derived from the two extractions, and pads only the endpoints
  under it (implementation specification, section 12.8, and design review,
  finding F12). The sign-off of that layout, FL7, is run FS6, with a worst
  hold of +0.059 ns, 2 hold buffers from the repair stage and 55.03 %
  utilization. The speed grade's least hold margin is now the lowest of
  the six levels, by design of the margin.
* The speed grade's power run drives ``clk_sample`` at the testbench's
  10 ns, so its power, IR and pad current figures carry the pads and the
  sample domain at 100 MHz. The 110 MHz figure (about 224 mW) is an
  estimate (implementation specification, section 12.7).
* A frame that ``rst_n`` interrupts after bit 87 writes nothing, although
  its data are complete, because the locked testbench requires a frame held
  open 0.5 ns past bit 87 to leave the word unchanged. A memory write is
  therefore issued when its frame ends, and a frame held open delays its
  write until ``spi_cs_n`` rises. Within two ``clk_core`` periods of
  ``spi_cs_n`` rising either outcome is allowed.
* ``rst_n`` falling inside the setup window of the rising edge of bit 87
  was not simulated. The held request's clock gate may then load a runt,
  and a torn held word is not excluded there.
* The write path is reset by ``clk_core`` registers, so with ``clk_core``
  stopped during a chip reset it keeps its state, and the rules of writes
  across the reset hold only with ``clk_core`` running (interface
  specification, section 2.3).
* The repair changes the function of every revision, while revision 1
  keeps the ``ID`` 0x41535131 that the locked testbench expects and
  revisions 2 to 4 keep theirs. A part of release 1.6 and one of release
  1.7 of the same revision read the same ``ID``.
* Revision 4's metal change names the nets of revision 3 by their synthesis
  and layout names. After the new layout of revision 1 they were found
  again by their functions, with scripts that ran from the build folder and
  are not kept (record of runs D1 to D3). The sign-off's equivalence checks
  of revision 4 prove the result, and any later change ahead of revision 3
  must find them again.
* The derivative's forwarded clock trims were chosen on the layout of
  release 1.4 and were not chosen again for the layouts of releases 1.7
  and 1.8.
  They no longer decide a pass of the latency check (finding F11).
* The chip's and the derivative's repair stage still inserts about 1,300
  hold buffers, because 1,372 endpoints of the chip stand under its margin
  of 0.15 ns on the flow's own extraction. The margin was not derived again
  from the sign-off's parasitics, as it was for the speed grade.
* Revision 2's least hold margin is +0.038 ns at the fast corner, the
  lowest of the chip's revisions (runs D3-R and 1.8-M).
* Four mutants of the 30 and three of the 20 in control logic survive,
  within the bars: lost resets of registers that are always written before
  they are read, the scan mux input that a tie cell holds low, a FIFO guard
  that the engines never reach, and three redundant control terms (design
  review findings, section 3, the control ones by reading alone).
* The sign-off's DRC runs the kit's deck, which writes its rules of space
  beside wide lines (M1.e, M1.f, M2.e to M5.f, TM2.bR) so that they find a
  narrow line beside a wide one but not two wide lines. ``make
  check-wide-space`` stands in for those eleven rules. The deck's other
  rules were not examined for gaps of this kind.
